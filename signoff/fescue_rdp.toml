include = "signoff/fescue_rdp.limits.toml"
design = "design.json"
patience = 4                   # 66,000 cells and a 3.4 mm2 die

[files]
synth = "build/flow/results/ihp-sg13g2/fescue_rdp/base/1_2_yosys.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/fescue_rdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fescue_rdp_shift.sdc"]

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.core_ack"]
reason = "request level into the core and acknowledge level back, each through a two-flop rdp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.field_write", "u_reg_port.field_addr", "u_reg_port.field_wdata"]
reason = "request fields load when an access starts and hold until the acknowledge returns; the core takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.core_rdata"]
reason = "core read data holds from its acknowledge until the next access; the control side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["func"]
reason = "asserted asynchronously, released through rdp_reset_sync on its own clock"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.released"]
modes = ["func"]
reason = "the core reset also clears the acknowledge synchronizer on the control side; at its release the core acknowledge is low, so the synchronizer's flops load the 0 they already hold"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ctrl_rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so in test the reset ports drive the registers directly and are held inactive by the tester"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

# REGISTERS THAT SYNTHESIS MERGED
# The rtl check of signoff-4 found no partner for these bits in the final netlist. Synthesis merges registers that
# hold equal values and removes constant ones, so what they feed rests on the check's random runs.
[[retimed]]
registers = [
  "u_cp_strip.flush_frame_q[0]",
  "g_lane[0].u_lane.g_addsub[0].quotient[21]",
  "g_lane[0].u_lane.g_addsub[1].quotient[21]",
  "g_lane[1].u_lane.g_addsub[0].quotient[21]",
  "g_lane[1].u_lane.g_addsub[1].quotient[21]",
  "u_cp_strip.flush_frame_q[15]",
  "u_cp_strip.cancel_q",
  "u_cp_strip.wr_symbol[4]",
  "u_cp_strip.wr_frame[15]",
  "u_sequencer.tag_count_q[24]",
  "u_cp_strip.flush_frame_q[1]",
  "u_cp_strip.flush_frame_q[2]",
  "u_cp_strip.flush_frame_q[3]",
  "u_cp_strip.flush_frame_q[4]",
  "u_cp_strip.flush_frame_q[5]",
  "u_cp_strip.flush_frame_q[6]",
  "u_cp_strip.flush_frame_q[7]",
  "u_cp_strip.flush_frame_q[8]",
  "u_cp_strip.flush_frame_q[9]",
  "u_cp_strip.flush_frame_q[10]",
  "u_cp_strip.flush_frame_q[11]",
  "u_cp_strip.flush_frame_q[12]",
  "u_cp_strip.flush_frame_q[13]",
  "u_cp_strip.flush_frame_q[14]",
  "u_cp_strip.wr_symbol[0]",
  "u_cp_strip.wr_symbol[1]",
  "u_cp_strip.wr_symbol[2]",
  "u_cp_strip.wr_symbol[3]",
  "u_cp_strip.wr_frame[0]",
  "u_cp_strip.wr_frame[1]",
  "u_cp_strip.wr_frame[2]",
  "u_cp_strip.wr_frame[3]",
  "u_cp_strip.wr_frame[4]",
  "u_cp_strip.wr_frame[5]",
  "u_cp_strip.wr_frame[6]",
  "u_cp_strip.wr_frame[7]",
  "u_cp_strip.wr_frame[8]",
  "u_cp_strip.wr_frame[9]",
  "u_cp_strip.wr_frame[10]",
  "u_cp_strip.wr_frame[11]",
  "u_cp_strip.wr_frame[12]",
  "u_cp_strip.wr_frame[13]",
  "u_cp_strip.wr_frame[14]",
  "u_input_fifo.wrap_base[1]",
  "u_input_fifo.wrap_group[0]",
  "g_lane[1].u_lane.second_digit_q[1]",
  "g_lane[1].u_lane.second_digit_q[0]",
  "g_lane[1].u_lane.second_digit_q[4]",
  "g_lane[1].u_lane.second_digit_q[3]",
  "g_lane[1].u_lane.second_digit_q[7]",
  "g_lane[1].u_lane.second_digit_q[6]",
  "g_lane[1].u_lane.second_digit_q[10]",
  "g_lane[1].u_lane.second_digit_q[9]",
  "g_lane[1].u_lane.second_digit_q[13]",
  "g_lane[1].u_lane.second_digit_q[12]",
  "g_lane[1].u_lane.second_digit_q[16]",
  "g_lane[1].u_lane.second_digit_q[15]",
  "g_lane[1].u_lane.second_digit_q[19]",
  "g_lane[1].u_lane.second_digit_q[18]",
  "g_lane[1].u_lane.second_digit_q[22]",
  "g_lane[1].u_lane.second_digit_q[21]",
  "g_lane[1].u_lane.carry_q[1]",
  "g_lane[1].u_lane.carry_q[0]",
  "g_lane[1].u_lane.carry_q[34]",
  "g_lane[1].u_lane.carry_q[33]",
  "g_lane[0].u_lane.second_digit_q[1]",
  "g_lane[0].u_lane.second_digit_q[0]",
  "g_lane[0].u_lane.second_digit_q[4]",
  "g_lane[0].u_lane.second_digit_q[3]",
  "g_lane[0].u_lane.second_digit_q[7]",
  "g_lane[0].u_lane.second_digit_q[6]",
  "g_lane[0].u_lane.second_digit_q[10]",
  "g_lane[0].u_lane.second_digit_q[9]",
  "g_lane[0].u_lane.second_digit_q[13]",
  "g_lane[0].u_lane.second_digit_q[12]",
  "g_lane[0].u_lane.second_digit_q[16]",
  "g_lane[0].u_lane.second_digit_q[15]",
  "g_lane[0].u_lane.second_digit_q[19]",
  "g_lane[0].u_lane.second_digit_q[18]",
  "g_lane[0].u_lane.second_digit_q[22]",
  "g_lane[0].u_lane.second_digit_q[21]",
  "g_lane[0].u_lane.carry_q[1]",
  "g_lane[0].u_lane.carry_q[0]",
  "g_lane[0].u_lane.carry_q[34]",
  "g_lane[0].u_lane.carry_q[33]",
  "u_sequencer.bank_symbol_q[2]",
  "u_sequencer.bank_symbol_q[1]",
  "u_sequencer.bank_symbol_q[0]",
  "u_sequencer.bank_symbol_q[7]",
  "u_sequencer.bank_symbol_q[6]",
  "u_sequencer.bank_symbol_q[5]",
  "u_input_fifo.wrap_base[0]",
]
reason = "synthesis merges registers that always hold equal values and drops constant bits, so these have no partner in the netlist"

# HAND-OFF VIEWS
# views/ holds the abstract and the Liberty views of the final database, which `make views-commit` copies from
# `make views`; they must equal the ones built from the database signed off. A database built elsewhere:
# signoff run ... -D views=FOLDER/views
[vars]
views = "build/flow/views"

[[rebuilt]]
committed = "views/fescue_rdp.lef"
built = "$views/fescue_rdp.lef"

[[rebuilt]]
committed = "views/fescue_rdp_*.lib"
built = "$views/fescue_rdp_*.lib"
