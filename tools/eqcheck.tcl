# Equivalence of a layout netlist with the RTL: tclsh tools/eqcheck.tcl NETLIST (RTL_FILES, THREADS from make;
# an ECO level also gives EQ_WORK for its job folder and EQ_STAGES for its synthesis hints, and a change
# in metal EQ_REGISTERS; that step stopped as it should on a map naming a register the ladder lacks).
# eqcheck refuses symbolic links and inputs in its working folder, so the job runs in the
# real build folder with its inputs one folder below. Only exit 0 passes.
set netlist [file normalize [lindex $argv 0]]
set work [file normalize [expr {[info exists ::env(EQ_WORK)] ? $::env(EQ_WORK) : "build/eqcheck"}]]
set inputs $work/in
file delete -force $work
file mkdir $inputs
set threads $::env(THREADS)

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs {}
foreach vt {LVT SLVT RVT} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
        lappend libs $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
    }
}
lappend libs $lib_dir/fakeregfile_128x64.lib

# Reference: the RTL as word-level cells with the macros as boxes, without the scan outputs,
# which the RTL ties low and the layout drives from the chains.
set rtl [lmap file $::env(RTL_FILES) { file normalize $file }]
set lib_words {}
foreach lib $libs { lappend lib_words --lib $lib }
exec gatesyn ref --top vlsu {*}$lib_words --remove-port scan_out --findings $inputs/ref.findings \
    -o $inputs/ref.v {*}$rtl >@ stdout 2>@ stderr

# Candidate: a copy of the netlist whose scan outputs are plain wires.
set source [open $netlist]
set text [read $source]
close $source
regsub {\n\s*scan_out,} $text "" text
regsub {\n\s*output \[15:0\] scan_out;} $text "\n wire \[15:0\] scan_out;" text
set copy [open $inputs/net.v w]
puts -nonewline $copy $text
close $copy

# hints from synthesis
file copy [expr {[info exists ::env(EQ_STAGES)] ? $::env(EQ_STAGES) : "build/synth/stages"}] $inputs/stages

# A change in metal puts registers on spare flops, which keep their own names. EQ_REGISTERS
# maps each such register of the RTL to its flop, and the ladder of the synthesis hints takes
# the flop's name in place of the one that synthesis gave.
if {[info exists ::env(EQ_REGISTERS)]} {
    set file [open $::env(EQ_REGISTERS)]
    set renames [dict create]
    foreach line [split [string trim [read $file]] \n] {
        lassign [split $line \t] register flop
        dict set renames $register $flop
    }
    close $file
    set file [open $inputs/stages/ladder.txt]
    set lines [split [read $file] \n]
    close $file
    set done [dict create]
    set ladder {}
    foreach line $lines {
        set fields [split $line \t]
        set register [lindex $fields 0]
        if {[dict exists $renames $register] && [lindex $fields 1] eq "kept"} {
            lset fields 2 [dict get $renames $register]
            dict set done $register 1
        }
        lappend ladder [join $fields \t]
    }
    dict for {register flop} $renames {
        if {![dict exists $done $register]} { puts "eqcheck: $register of EQ_REGISTERS is not in the synthesis ladder"; exit 1 }
    }
    set file [open $inputs/stages/ladder.txt w]
    puts -nonewline $file [join $ladder \n]
    close $file
    puts "eqcheck: [dict size $renames] registers under their spare flops' names"
}

# Where the reference holds x (undriven nets, indexes past an end, open cases), an x may
# take either value in the netlist, as synthesis was free to choose.
set findings [open $inputs/ref.findings]
set open_values [lsearch -all -regexp [split [read $findings] \n] {^(x|undriven|full_case|parallel_case) }]
close $findings
set golden_x [expr {[llength $open_values] ? "dont_care" : "free"}]

# The functional mode holds scan_en low, where every SDFH takes its D input. The reset is
# held for four clocks, which clears both of its register stages and what they reset.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'vlsu'"
puts $job "verilog_design2_top: 'vlsu'"
puts $job "liberty_files: \[[join [lmap lib $libs { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: $golden_x"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "reset: {rst_n: 0}"
puts $job "reset_cycles: 4"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job

cd $work
set status [catch {exec eqcheck --config job.yaml >@ stdout 2>@ stderr} result options]
if {$status} {
    set code [lindex [dict get $options -errorcode] 2]
    puts "eqcheck: not proved (exit $code)"
    exit [expr {$code eq "" ? 1 : $code}]
}
puts "eqcheck: equivalent"
