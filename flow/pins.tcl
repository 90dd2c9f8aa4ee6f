# Edge pins at fixed positions
# Positions follow from the outline, the macro row and the port names alone, so base and final get the
# same pins.

set block [ord::get_db_block]

# Ports by bus name, each bus from bit 0 up
proc ports_of {block names} {
  set found {}
  foreach name $names {
    set bits {}
    foreach bterm [$block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]$" $port -> index]} {
        lappend bits [list $index $port]
      }
    }
    if {![llength $bits]} {
      error "no port matches $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend found [lindex $bit 1]
    }
  }
  return $found
}

# Pins along one edge, centred on a point and snapped to the tracks of M4 and M5 (both 0.048 um from 0.012)
proc place_row {ports edge centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set height [expr {double([$die yMax]) / $dbu}]
  set first [expr {$centre - $pitch * ([llength $ports] - 1) / 2.0}]
  set first [expr {0.012 + round(($first - 0.012) / 0.048) * 0.048}]
  set index 0
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    switch $edge {
      north { place_pin -pin_name $port -layer M5 -location [list $along $height] -pin_size {0.024 0.192} -force_to_die_boundary }
      south { place_pin -pin_name $port -layer M5 -location [list $along 0] -pin_size {0.024 0.192} -force_to_die_boundary }
      west { place_pin -pin_name $port -layer M4 -location [list 0 $along] -pin_size {0.192 0.024} -force_to_die_boundary }
    }
    incr index
  }
}

set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)

# The north and south rows are centred on the gap between the descriptor SRAMs, where the intake,
# engine and pick sit.
set dbu [$block getDbUnitsPerMicron]
set gap_centre [expr {double([[[$block findInst u_desc_lo/u_sram] getBBox] xMax] + [[[$block findInst u_desc_hi/u_sram] getBBox] xMin]) / 2 / $dbu}]

# North: doorbells, configuration and AXI4 over the centre and the descriptor SRAMs, west to east
set north [ports_of $block {
  db_valid db_ready db_data
  cfg_req_valid cfg_req_ready cfg_req_data cfg_req_last cfg_rsp_valid cfg_rsp_ready cfg_rsp_data cfg_rsp_last
  axi_aresetn axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize axi_awburst
  axi_wvalid axi_wready axi_wdata axi_wlast axi_bvalid axi_bready axi_bid axi_bresp
  axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize axi_arburst
  axi_rvalid axi_rready axi_rid axi_rdata axi_rresp axi_rlast
}]
place_row $north north $gap_centre 0.240

# South: dispatch and returns under the centre
set south [ports_of $block {disp_valid disp_ready disp_data rtn_valid rtn_data}]
place_row $south south $gap_centre 0.240

# West, south to north: scan outputs, clocks near the middle, resets, scan controls and inputs
set west [ports_of $block {scan_out ref_clk clk ref_rst_n rst_n scan_en test_mode scan_in}]
place_row $west west [expr {$die_height / 2.0}] 1.200

# Every signal port must be in one of the rows
set placed [concat $north $south $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[lsearch -exact $placed [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place on the edges"
  }
}
