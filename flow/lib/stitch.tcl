source $::env(AOU_FLOW)/lib/scan.tcl

# chain map from the level's config, as CLOCK:BIT,BIT ...
set chains {}
foreach domain $::env(SCAN_CHAINS) {
  lassign [split $domain :] port bits
  dict set chains $port [split $bits ,]
}

scan_stitch $chains $::env(SCAN_PORT_SIDE) 800 $::env(REPORTS_DIR)/scan_chains.rpt
estimate_parasitics -placement
