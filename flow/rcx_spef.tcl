# =============================================================================
# rcx_spef.tcl  Sign-off extraction of a routed stage, for OpenROAD
# =============================================================================
# Reads the kit's LEFs and a routed stage's DEF, and writes the parasitics of
# OpenRCX with the platform's extraction rules, the extraction that sign-off
# times. The layout tool's own extraction reads less capacitance on short
# data nets and a later clock at some gated macro clock pins, and so more
# hold at the fast corner: up to 4.3 ps at the worst end of release 3.0
# (Run 31: Hold on the Sign-off Extraction).
#
# Environment: KIT_DIR (kit.tcl of the release), PLATFORM_DIR, RCX_DEF (the
# routed DEF) and RCX_SPEF (the file to write).

source $::env(KIT_DIR)/kit.tcl

read_lef $kit_tech_lef
foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
}
read_def $::env(RCX_DEF)

# The technology LEF gives the cuts no resistance. Take the platform's via
# resistances, which it gives the estimates in kilohms, as the database's in
# ohms.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set tech [ord::get_db_tech]
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc -via (\S+) -resistance (\S+)\s*$} $rc_text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
        puts "ERROR: setRC.tcl names the cut $layer, which the technology LEF lacks"
        exit 1
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr cuts
}
# Signal wires run on M1 to M7, so every cut from V1 to V6 needs one; V0
# and the cuts above M7, which only the grid uses, keep the LEF's.
foreach layer {V1 V2 V3 V4 V5 V6} {
    if {[[$tech findLayer $layer] getResistance] <= 0} {
        puts "ERROR: the cut $layer has no resistance"
        exit 1
    }
}
puts "cut resistances set: $cuts"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RCX_SPEF)
puts "written: $::env(RCX_SPEF)"
