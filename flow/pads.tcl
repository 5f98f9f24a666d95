# Pad table: edge and order of every pad, and the queries that find pads by port
# South and north list pads from west to east, east and west from south to north. VDD, VSS,
# IOVDD and IOVSS stand for a supply pad of that kind: the first in name order whose name holds
# the edge, else the first left.

set pad_edges {
  south {
    host_addr[19] host_addr[18] host_addr[17] host_addr[16] host_addr[15]
    host_addr[14] host_addr[13] host_addr[12] host_addr[11] host_addr[10]
    host_req host_rst_n VDD host_clk VSS host_ready
    host_addr[9] host_addr[8] host_addr[7] host_addr[6] host_addr[5]
    host_addr[4] host_addr[3] host_addr[2] host_addr[1] host_addr[0]
  }
  east {
    host_rdata[0] host_rdata[1] host_rdata[2] host_rdata[3] IOVSS IOVDD
    host_rdata[4] host_rdata[5] host_rdata[6] host_rdata[7] host_rdata[8] VSS VDD
    host_rdata[9] host_rdata[10] host_rdata[11] host_rdata[12] host_rdata[13]
    host_rdata[14] host_rdata[15] host_rdata[16] host_rdata[17]
  }
  north {
    host_rdata[31] host_rdata[30] host_rdata[29] host_rdata[28] VDD VSS
    host_rdata[27] host_rdata[26] host_rdata[25] host_rdata[24] host_rdata[23] host_rdata[22]
    VDD VSS host_rdata[21] host_rdata[20] host_rdata[19] host_rdata[18]
    host_rerr host_rvalid host_rclk
  }
  west {
    core_clk core_rst_n test_mode scan_en bist_en VDD VSS
    flash_cs_n flash_sck flash_dq[0] flash_dq[1] flash_dq[2] flash_dq[3]
    flash_dqs flash_dq[4] flash_dq[5] flash_dq[6] flash_dq[7] IOVDD IOVSS
  }
}

set supply_masters {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}

# Offsets: bond pad and seal ring outside the pad cells, filler beside each supply pad
set pad_ring_offset 140
set supply_pad_spacing 5

proc pad_of_port {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm == "NULL" || [$bterm getNet] == "NULL"} {
    utl::error FLW 1 "Port $port has no net to a pad."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 2 "Port $port reaches no pad cell."
}

# Net on the core side of a pad: p2c of an input, c2p of an output
proc pad_core_net {port} {
  set pad [pad_of_port $port]
  set iterm [$pad findITerm p2c]
  if {$iterm == "NULL"} {
    set iterm [$pad findITerm c2p]
  }
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${port}_core]
    $iterm connect $net
  }

  # Past the driver that pad_drivers.tcl puts beside an output pad
  set driver [[ord::get_db_block] findInst "[$pad getName]_c2p_driver"]
  if {$driver != "NULL" && [[$driver findITerm X] getNet] == $net} {
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
