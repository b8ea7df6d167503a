# ----------------------------------------------------------------------------
# handoff_spef.tcl    Parasitics of the final layout at one corner
# ----------------------------------------------------------------------------

set corner $env(HANDOFF_CORNER)

read_db $env(HANDOFF_LAYOUT)/final.odb

# The technology LEF gives the cuts no resistance, so the kit's values per
# cut are set before extraction, as in the ECO stage.
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}
dict for {layer ohms} $cut_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Slow with the widest wires, fast with the narrowest
set rc_rules [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
extract_parasitics -ext_model_file $env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_rules.calibre
write_spef $env(HANDOFF_SPEF)
