set platform $env(FLOW_HOME)/platforms/asap7
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count 8

# CELL LIBRARIES
# Slow corner, RVT ahead of LVT. SLVT is kept out to stay well under its cap of 32%, unless
# the grade names it in SYNTH_VT.
set lib_dir $platform/lib/NLDM
set flavours {RVT LVT}
if {[info exists env(SYNTH_VT)] && $env(SYNTH_VT) ne ""} {
    set flavours $env(SYNTH_VT)
}
foreach flavour $flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
}

# MACRO FROM THE MEMORY LIST
set macro_lib ""
set memory_list [open $env(MEMORY_LIST)]
foreach line [split [read $memory_list] \n] {
    lassign [split $line \t] name words bits width height lef lib
    if {$name eq "fakeram7_128x64"} {
        set macro_lib $lib
        set macro_lef $lef
    }
}
close $memory_list
if {$macro_lib eq ""} {
    error "fakeram7_128x64 is not in the memory list $env(MEMORY_LIST)"
}
read_liberty $macro_lib

# BARRED CELLS
# Every flop must have a scan twin of the same polarity (DFFHQN to SDFH), so DFFHQx4, falling-edge and
# asynchronous flops are barred, and scan flops come in only when the layout swaps them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}

# WIRES
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef -library $platform/lef/asap7sc7p5t_28_[string map {VT ""} $flavour]_1x_220121a.lef
}
read_lef -library $macro_lef
flow_source $platform/setRC.tcl

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set files {}
set include {}
set sources [open $env(SYNTH_SOURCES)]
foreach line [split [read $sources] \n] {
    if {[regexp {^\+incdir\+(.*)$} $line -> folder]} {
        lappend include -include $folder
    } elseif {$line ne ""} {
        lappend files $line
    }
}
close $sources
set parameters {}
if {[info exists env(LEVELS)] && $env(LEVELS) ne ""} {
    set parameters [list -parameter LEVELS=$env(LEVELS)]
}
read_rtl -top kohala_ob {*}$include {*}$parameters {*}$files
set sdc constraints/func.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff $sdc

# CLOCK GATING
# A configuration may have synthesis turn register enables into clock gates: SYNTH_CLOCK_GATING gives
# the fewest and the most register bits behind one gate. The gates' scan enable is tied low here, and
# the layout's scan stage joins it to the scan enable tree.
if {[info exists env(SYNTH_CLOCK_GATING)] && $env(SYNTH_CLOCK_GATING) ne ""} {
    lassign $env(SYNTH_CLOCK_GATING) min_bits max_bits
    set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits $min_bits -max_bits $max_bits
}

# SYNTHESIS
synthesize -stages $out/stages
report_results
report_estimate -path_count 4
report_check_types

# OUTPUTS
write_netlist $out/kohala_ob.v
write_register_record $out/kohala_ob.registers.tsv
write_cell_counts -netlist $out/kohala_ob.v -top kohala_ob -macro_lib $macro_lib $out/kohala_ob.cells.rpt
