# BANK INSERTION DELAY
# A bank's timing view gives the delay of its own tree from the clk pin to
# its registers (min and max clock tree path, first entry of the table, at the
# sharpest clock edge). The top's tree reaches the bank pins that much earlier
# than its own registers, so that both levels see one clock edge.
proc bank_insertion_delay {liberty} {
    set file [open $liberty]
    set text [read $file]
    close $file
    if {![regexp {pin\s*\(\s*"?clk"?\s*\)\s*\x7b(.*?)\n\s*pin\s*\(} $text -> clock_pin]} {
        error "$liberty has no clk pin"
    }
    set delays {}
    foreach side {min max} {
        set pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\([^)]*\)\s*\x7b\s*values\s*\(\s*"\s*([0-9.eE+-]+)} $side]
        if {![regexp $pattern $clock_pin -> delay]} {
            error "$liberty gives no ${side}_clock_tree_path for clk"
        }
        dict set delays $side $delay
    }
    return $delays
}

# CLOCK ARRIVAL
# Midway between early and late arrival of clk at a pin, at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {
        report_arrival -scene $corner -digits 6 $pin
    }
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of clk at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2}]
}

# BANK CLOCK BALANCE
# The tree is balanced on placement estimates and the views' insertion
# delay. On extracted routes the top's registers came up to 0.5 ns later than
# there at the slow corner, while the strong buffers to the bank pins did
# not, and the banks' own registers sit 0.3 ns further in than the views
# say, so the banks ran ahead of the top and every path into a bank lost the
# difference. Each bank's clock then gets buffers ahead of its clock buffer,
# one at a time, until its registers (pin plus the bank's measured mean
# latency) are within half a buffer's delay of the top's mean at the slow
# corner.
proc bank_latency {path corner} {
    set file [open $path]
    set lines [split [string trim [read $file]] \n]
    close $file
    foreach line $lines {
        if {[lindex $line 0] eq $corner} {
            return [lindex $line 1]
        }
    }
    error "$path gives no latency at $corner"
}

proc balance_bank_clocks {latency_path corner cell most report_path} {
    set report [open $report_path w]
    set inside [bank_latency $latency_path $corner]
    foreach bank {0 1 2 3} {
        set mean [::clock_arrival::mean [dict get [::clock_arrival::sinks clk] $corner]]
        set before [expr {[clock_arrival [get_pins u_bank$bank/clk] $corner] + $inside}]
        set added 0
        set step 0.0
        set target [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins u_bank$bank/clk]] \
                                               -filter "direction == output"]]
        while {$added < $most} {
            set arrival [expr {[clock_arrival [get_pins u_bank$bank/clk] $corner] + $inside}]
            if {$arrival + $step / 2 >= $mean} break
            set box [[sta::sta_to_db_inst $target] getBBox]
            incr added
            set target [insert_buffer -buffer_cell $cell -load_pins [get_pins -of_objects $target -filter "direction == input"] \
                -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
                -buffer_name bank${bank}_clock_delay -net_name bank${bank}_clock_delayed]
            set step [expr {[clock_arrival [get_pins u_bank$bank/clk] $corner] + $inside - $arrival}]
        }
        set after [expr {[clock_arrival [get_pins u_bank$bank/clk] $corner] + $inside}]
        puts $report [format "%s: bank %d registers %.3f ns before, %.3f ns after %d buffers, top mean %.3f ns" \
            $corner $bank $before $after $added $mean]
    }
    close $report
    puts [exec cat $report_path]
}
