proc fail {message} {
    puts "FAIL: power: $message"
    exit 1
}

foreach name {POWER_ROOT POWER_TOP_NETLIST POWER_SLICE_NETLIST POWER_VCD POWER_REPORT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
foreach file [list $::env(POWER_TOP_NETLIST) $::env(POWER_SLICE_NETLIST) $::env(POWER_VCD)] {
    if {![file exists $file] || [file size $file] == 0} {
        fail "no $file"
    }
}

# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {INVBUF SIMPLE AO OA SEQ} {
    foreach flavour {RVT LVT SLVT} {
        foreach file [glob $library_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] {
            read_liberty $file
        }
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $library_dir/$macro.lib
}

# DESIGN
# OpenROAD keeps the netlist in its database, which needs the views of the
# technology and cells; the bare timer needs none.
if {[info commands read_lef] ne ""} {
    set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach flavour {R L SL} {
        read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_128x64 fakeram7_64x256} {
        read_lef $lef_dir/$macro.lef
    }
}

# Each slice's parasitics are read under its instance, which needs the hierarchy kept
read_verilog $::env(POWER_TOP_NETLIST)
read_verilog $::env(POWER_SLICE_NETLIST)
link_design -hier voq_top
if {[info exists ::env(POWER_TOP_SPEF)] && $::env(POWER_TOP_SPEF) ne ""} {
    read_spef $::env(POWER_TOP_SPEF)
    for {set index 0} {$index < 8} {incr index} {
        read_spef -path u_slice_$index $::env(POWER_SLICE_SPEF)
    }
    set ::clock_tree_built 1
}
source $::env(POWER_ROOT)/constraints/voq_top.func.sdc

# ACTIVITY
read_vcd -scope voq_tb/dut $::env(POWER_VCD)
report_power -digits 4 > $::env(POWER_REPORT)
exit 0
