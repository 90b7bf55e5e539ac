# PIN PLACEMENT
# Carrier pins sit on the north edge and the links to the top on the south edge, both over the logic east of
# the banks. The clock pins and the mux handshake sit on the east edge near the north corner, so that a
# mirrored copy takes its clocks from the top of the pair channel.
source $::env(FLOW_SCRIPTS)/pins.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set bank_width [expr {[[[ord::get_db] findMaster $::env(SRAM)] getWidth] / double($dbu)}]
set logic_left [expr {[[$block getCoreArea] xMin] / double($dbu) + $bank_width + 20.0}]

# NORTH: CARRIER
set carrier [ldm_ports {in_i* in_q* in_csi* in_seg* in_sof in_cfg in_valid in_ready err}]
ldm_edge_pins $carrier north $logic_left [expr {$logic_left + 4.0 * [llength $carrier]}]

# EAST: CLOCKS AND MUX HANDSHAKE
ldm_edge_pins {sys_clk} east [expr {$die_height - 30.0}] [expr {$die_height - 20.0}]
ldm_edge_pins {smp_clk} east [expr {$die_height - 50.0}] [expr {$die_height - 40.0}]
ldm_edge_pins [ldm_ports {clk_sel clk_ack*}] east [expr {$die_height - 80.0}] [expr {$die_height - 60.0}]

# SOUTH: STREAMS, CONFIGURATION, PARAMETERS, TEST AND RESET
set south [ldm_ports {out_a_* out_b_* out_c_* cfg_* par_* quiesce test_mode scan_en scan_in* scan_out* rst_n}]
ldm_edge_pins $south south $logic_left [expr {$die_width - 20.0}]
