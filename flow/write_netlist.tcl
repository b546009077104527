set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach lef [glob $platform/lef/RM_IHPSG13_1P_*.lef] { read_lef $lef }
read_def $::env(DEF_FILE)

# The hand-off netlist keeps the antenna diodes, whose pins load nets that the SPEF views name. Fill, taps,
# bond pads and other cells without a function are left out, as in the layout's own netlist.
set removed {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    set signal_pins [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] { $mterm getSigType }] {POWER|GROUND}]
    if {[regexp {^(COVER|COVER_BUMP|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_WELLTAP|ENDCAP.*)$} $type]
        || ([llength $signal_pins] == 0 && [string match CORE* $type])} {
      lappend removed [$master getName]
    }
  }
}
write_verilog $::env(NETLIST_FILE) -remove_cells $removed
