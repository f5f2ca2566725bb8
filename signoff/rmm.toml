include = "signoff/rmm.limits.toml"
design = "design.json"

[files]
synth = "build/rmm/1_synth.v"
odb = "build/rmm/8_final.odb"
gds = "build/rmm/8_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rmm_shift.sdc"]

# PORTS WITHOUT A FUNCTIONAL BUDGET
# hresetn comes from the fabric with the bus. The scan ports carry no data in func and get a
# token budget of 100 ps against their chain's clock.
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[44]", "m_axis_tdata[45]", "m_axis_tdata[46]", "m_axis_tdata[47]"]
reason = "tag bits 15 to 12 are reserved and always 0"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]", "ahb_burst", "ahb_prot", "ahb_trans[0]", "s_axis_tuser[46]", "s_axis_tuser[47]"]
reason = "accesses are whole words, each transfer is taken alone without regard to burst, protection or SEQ, and TUSER bits 47 and 46 are reserved"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional ones before placement and are stitched into chains after global placement"

# REGISTERS THAT SYNTHESIS RENAMES
# The word-completion phases are loaded together from one field, so many of their bits are
# constant or equal, and synthesis drops or merges those flops. entry_carrier is declared with
# three elements and mapped as a memory of four words. What these feed rests on the random
# cycles of the comparison with the RTL.
[[retimed]]
registers = ["u_ingest.phase_parity*", "u_ingest.phase_systematic*", "u_sequencer.entry_carrier*"]
reason = "synthesis drops the constant bits of the ingest's word-completion phases and merges the equal ones, and maps the sequencer's three carrier entries as a memory of four words, so these flops cannot all keep the declared element's name"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.release_q", "u_core_run_hclk_sync.meta"]
reason = "the core reset is asserted asynchronously into its own synchronizer and seen on hclk through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_mod_n"]
to = ["u_mod_reset_sync.meta", "u_mod_reset_sync.release_q"]
reason = "the modulator reset is asserted asynchronously into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_hclk_run_core_sync.meta"]
reason = "the bus reset is seen on clk_core through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_mod_reset_sync.release_q"]
reason = "the FIFO write side sees the read side's reset through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["cmd_req", "cmd_ack", "u_fifo.read_gray", "u_fifo.read_bin[4]", "u_fifo.u_write_gray_sync.d"]
reason = "command request and acknowledge levels and the FIFO's Gray pointers, each through a two-flop synchronizer (the top Gray bit is the binary one)"

[[crossing]]
scheme = "other"
from = ["cmd_carrier"]
to = ["seg_reset_carrier"]
reason = "seg_reset_carrier follows the held carrier field every cycle and is read only with seg_reset_valid, which the synchronized request raises"

[[crossing]]
scheme = "qualified"
from = ["cmd_data", "cmd_carrier", "cmd_opcode"]
reason = "command fields stay still while cmd_req is high and are used once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["cmd_result"]
reason = "results stay still while cmd_ack is high and are read once the synchronized acknowledge is seen"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.entries"]
reason = "FIFO words are read only behind the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["framing_flag"]
reason = "the core's sticky framing flag is seen on hclk through the two-flop synchronizer u_ahb.u_framing_sync and shown in STATUS[4] only while the core runs"

# COVERAGE
[[coverage.exclude]]
module = "rmm_ingest"
text = ["default: state <= IDLE;"]
reason = "the load state takes only its five coded values, so no input reaches the default item"

[[coverage.exclude]]
module = "rmm_ingest"
text = ["if (desc_ready)"]
reason = "the sequencer frees a region's table entry when a slot takes its block, before the reader can return the region, so the entry is always free when the ingest posts the next block there"

[power]
mode = "func"

# FAULTS
[[fault]]
name = "turned_sram"
build = "openroad -no_init -exit scripts/turn_macro.tcl"
command = "openroad -no_init -exit scripts/check_floorplan.tcl"
says = "macro row reads"
needs = ["build/rmm/5_2_stitch.odb"]

[[fault]]
name = "scan_enable_tied_low"
build = "openroad -no_init -exit tests/faults/scan_enable_tied_low.tcl"
command = "make scan_shift ODB=build/rmm/5_3_place.odb"
says = "MISS chain 3"
needs = ["build/rmm/5_3_place.odb"]

[[fault]]
name = "slvt_swap"
build = "openroad -no_init -exit tests/faults/slvt_swap.tcl"
command = "make layout_figures ODB=build/rmm/5_3_place.odb"
says = "MISS SLVT share"
needs = ["build/rmm/5_3_place.odb"]

[[fault]]
name = "revision_tie_replaced"
build = "openroad -no_init -exit tests/faults/revision_tie_replaced.tcl"
command = "make spare_check ODB=build/rmm/8_final.odb"
says = "MISS revision bit 5"
needs = ["build/rmm/8_final.odb"]

[[fault]]
name = "skid_count_unreset"
patch = "tests/faults/skid_count_unreset.patch"
command = "make xcheck"
says = "MISS s_axis_tready unknown"

[[fault]]
name = "command_hresetn_reset"
patch = "tests/faults/command_hresetn_reset.patch"
command = "make split_check"
says = "split by hresetn: carrier"

[[fault]]
name = "loading_block_rise_late"
patch = "tests/faults/loading_block_rise_late.patch"
command = "make loading_check"
says = "carrier 1 held but not busy"

# A plan 50 ps later than the context SRAM's tap gives must fail the clock-schedule check.
[[fault]]
name = "context_sram_off_plan"
build = "sed -i 's/context {ss -50 ff -33/context {ss 0 ff 0/' flow/settings.tcl"
command = "openroad -no_init -exit scripts/clock_schedule.tcl"
says = "off its planned offset"
needs = ["build/rmm/8_final.odb", "build/rmm/8_final.spef", "build/rmm/lib/*"]
