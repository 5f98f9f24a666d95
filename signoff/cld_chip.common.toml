# Chafer-CLD chip, flat: sign-off settings that every speed grade and power scenario shares

# The pad ring's views beside the kit's cells
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Our own rule deck beside the kit's: the space beside wide TopMetal2 lines (TM2.bR), which the kit
# counts among its recommended rules
[decks]
own = ["signoff/rules/topmetal2.drc"]

# Pad timing at the core supply of each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Data banks, index and dictionary arrays, tag array
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# flash_sck is divided on the buffer after its toggle register and forwarded from there to its pad
[[timing.clock]]
name = ["flash_sck_divided"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# The 46 output and bidirectional pads drive the board
[[timing.macro_pin]]
name = [
  "u_pad_host_ready/pad", "u_pad_host_rclk/pad", "u_pad_host_rvalid/pad", "u_pad_host_rerr/pad", "u_pad_host_rdata_*/pad",
  "u_pad_flash_sck/pad", "u_pad_flash_cs_n/pad", "u_pad_flash_dq_*/pad",
]
reason = "The board load (10 pF, or 9.5 pF on flash_dq) lies above the pads' Liberty limits (2.1 pF and 1.2 ns at the slow corner) but inside their characterized delay tables, which end at 15 pF for the output pads and at 10 pF, their own 0.27 pF pin included, for the bidirectional ones."

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["host_addr[0]", "host_addr[1]", "host_addr[2]", "host_addr[3]", "host_addr[4]", "host_addr[5]", "host_addr[6]", "host_addr[7]"]
stage = "layout"
reason = "The layout swaps every flop for its scan twin and stitches eight chains from host_addr[7:0]; the RTL ties scan_out low, so host_rdata[7:0] differ only while test_mode is high."

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "host_rst_n"]
modes = ["func", "bist"]
reason = "Raw resets, asserted asynchronously and released through a reset synchronizer in each domain."

[[crossing]]
scheme = "other"
from = ["core_rst_n", "host_rst_n"]
modes = ["shift"]
reason = "In shift the reset synchronizers are bypassed and the tester holds both raw resets inactive."

[[crossing]]
scheme = "synchroniser"
from = ["bist_en"]
modes = ["func"]
reason = "BIST enable from its pin, through a two-flop synchronizer into the core."

# Crossings between the clocks
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_host_if.u_request_fifo.write_gray", "u_core.u_host_if.u_request_fifo.read_gray",
  "u_core.u_host_if.u_response_fifo.write_gray", "u_core.u_host_if.u_response_fifo.read_gray",
  "u_core.u_flash_seq.u_command_fifo.write_gray", "u_core.u_flash_seq.u_command_fifo.read_gray",
  "u_core.u_flash_capture.write_gray",
]
reason = "Gray-coded FIFO pointers, each read by the other side through a two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.u_clk_rst.u_host_reset_sync.stage2", "u_core.u_clk_rst.u_core_reset_sync.stage2",
  "u_core.u_clk_rst.u_host_active_sync.stage2", "u_core.u_clk_rst.u_core_active_sync.stage2",
  "u_core.core_ready", "u_core.u_flash_seq.sequencer_idle",
]
reason = "Reset handshake (each synchronized reset and its echo), core_ready and the sequencer's idle report, each a single level through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = [
  "u_core.u_host_if.u_request_fifo.memory*", "u_core.u_host_if.u_response_fifo.memory*",
  "u_core.u_flash_seq.u_command_fifo.memory*", "u_core.u_flash_capture.memory*",
]
reason = "FIFO words, read through the reading side's address mux only once its synchronized copy of the write pointer has passed them."

[[crossing]]
scheme = "other"
from = ["u_core.u_flash_seq.capture_reset_n", "u_core.u_flash_seq.capture_clear_n"]
modes = ["func", "bist"]
reason = "Asynchronous resets of the strobe capture from host-clock registers, released only while flash_cs_n is high and the flash drives no strobe edge."

[[crossing]]
scheme = "other"
from = ["u_core.u_flash_seq.flash_dq_out", "u_core.u_flash_seq.flash_dq_oe"]
to = ["u_core.u_flash_capture.odd_byte", "u_core.u_flash_capture.even_byte"]
modes = ["func", "bist"]
reason = "The chip's own command and address bytes seen back through the bidirectional flash_dq pads. The strobe only runs in the data phase, after the chip has released the bus, and the timer traces no path through a pad."

# Coverage: code that no input reaches at MISS_SLOTS 3
[[coverage.exclude]]
module = "cld_bist_collar"
text = ["else if (mismatch)"]
reason = "A fail flag needs a faulty macro. The SRAM models keep every write, so a March read never differs from its background."

[[coverage.exclude]]
module = "cld_dict_load"
text = ["default: begin"]
reason = "The load state takes only IDLE, REQUEST and RECEIVE after reset, so the fourth code is never entered."

[[coverage.exclude]]
module = "cld_fill"
text = ["if (tag_grant)"]
reason = "The tag port is refused to a fill only while the tag array is cleared, after a core reset or a BIST. No fill runs then: a reset clears the fill, a BIST starts only with the core idle, and status lines make no fills."

[[coverage.exclude]]
module = "cld_lookup"
text = ["if (replay_total < 3'd3)"]
reason = "C0, C1 and C2 hold three requests at most, so the replay buffer never takes a fourth (replay_size asserts it)."

[[coverage.exclude]]
module = "cld_lookup"
text = ["if (queue_pop)", "else if (queue_pop && !queue_push)", "queue_step = (pointer == QUEUE_LAST)"]
reason = "With three slots at most three commands wait for the four-entry crossing, so it is full only while a fill holds off a host flush. The host reset run queues a command then, and the flush drops it, so the queue never pops and never reaches its last entry. At MISS_SLOTS 6 the random and hazard runs push and pop it."

[[crossing]]
scheme = "other"
from = ["host_addr[0]", "host_addr[1]", "host_addr[2]", "host_addr[3]", "host_addr[4]", "host_addr[5]", "host_addr[6]", "host_addr[7]"]
to = ["u_core.u_host_if.address_captured"]
modes = ["func", "bist"]
reason = "host_addr[7:0] are host_clk inputs, timed into these host_clk registers within the port's 4.5 ns budget. Only their paths into the scan chains' heads carry the 16 ns bound, which makes the check take them as asynchronous."
