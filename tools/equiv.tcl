# Proof with eqcheck that a netlist of edisto_sr equals the RTL

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Arguments: -work DIR, -netlist FILE, -stages DIR, -lanes N, -scan, -budget S and
# -threads N, then the RTL files
set work ""
set netlist ""
set stages ""
set lanes ""
set scan 0
set budget 3600
set threads 4
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -work { set work [lindex $argv [incr i]] }
        -netlist { set netlist [lindex $argv [incr i]] }
        -stages { set stages [lindex $argv [incr i]] }
        -lanes { set lanes [lindex $argv [incr i]] }
        -scan { set scan 1 }
        -budget { set budget [lindex $argv [incr i]] }
        -threads { set threads [lindex $argv [incr i]] }
        default { lappend sources [file normalize $word] }
    }
}
if {$work eq "" || $netlist eq "" || ![llength $sources]} {
    puts stderr "usage: tclsh tools/equiv.tcl -work DIR -netlist FILE \[-stages DIR\] \[-lanes N\] \[-scan\] RTL_FILES.."
    exit 2
}

# eqcheck refuses a path through a link and inputs in its own folder, so it runs
# in the real folder with every input one level below.
file mkdir $work
set work [exec realpath $work]
file delete -force $work/in $work/report.json $work/eqcheck.log
file mkdir $work/in

# Libraries, as synthesis reads them
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set libraries [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach size {512x16 64x64 256x64 2048x64 1024x32} {
    set macro RM_IHPSG13_1P_${size}_c2_bm_bist
    set folder [expr {[file exists $platform/lib/${macro}_slow_1p08V_125C.lib] ? $platform : $sram}]
    lappend libraries $folder/lib/${macro}_slow_1p08V_125C.lib
}

# Reference
set command [list gatesyn ref --top edisto_sr --findings $work/in/ref.findings -o $work/in/ref.v]
foreach library $libraries { lappend command --lib $library }
if {$lanes ne ""} { lappend command -G LANES=$lanes }
if {$scan} { lappend command --remove-port scan_out }
if {[catch {exec {*}$command {*}$sources >& $work/ref.log}]} {
    puts stderr "reference failed, see $work/ref.log"
    exit 4
}
foreach line [split [read_file $work/in/ref.findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case z}} { puts "reference finding: $line" }
}

# Candidate
# Scan outputs are taken off the layout netlist, as the chains are not in the RTL.
set text [read_file $netlist]
if {$scan} {
    if {![regsub {(module\s+edisto_sr\s*\([^;]*?)\s*\\?scan_out\s*,} $text {\1} text]
            && ![regsub {(module\s+edisto_sr\s*\([^;]*?),\s*\\?scan_out\s*\)} $text {\1)} text]} {
        puts stderr "no scan_out in the port list of $netlist"
        exit 4
    }
    if {![regsub {\moutput\s+(\[7:0\]\s+scan_out\s*;)} $text {wire \1} text]} {
        puts stderr "no scan_out declaration in $netlist"
        exit 4
    }
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel
if {$stages ne ""} { file copy $stages $work/in/stages }

# Job
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'edisto_sr'"
puts $job "verilog_design2_top: 'edisto_sr'"
puts $job "liberty_files: \[[join [lmap library $libraries { string cat ' $library ' }] {, }]\]"
puts $job "mode: replace"
puts $job "coarse_cells: true"
puts $job "golden_x: free"
puts $job "clock: \['core_clk', 'axi_clk'\]"
puts $job "control_rule: off"
if {$scan} {
    puts $job "constants: {scan_en: 0}"
}
if {$stages ne ""} { puts $job "hints: \['in/stages'\]" }
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

# Proof; only exit 0 is a pass
cd $work
set status [catch {exec eqcheck --config job.yaml >& eqcheck.out} message options]
set code 0
if {$status} {
    set code 5
    set error [dict get $options -errorcode]
    if {[lindex $error 0] eq "CHILDSTATUS"} { set code [lindex $error 2] }
}
foreach line [split [read_file eqcheck.out] \n] {
    if {[string match {*Verdict:*} $line]} { puts [string range $line [string first Verdict: $line] end] }
}
exit $code
