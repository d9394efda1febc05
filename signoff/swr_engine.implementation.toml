# modes, crossings, inserted scan, macro pins and power sources

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Crossings in scan shift: test_mode takes the raw reset pins past their synchronizers.
[[crossing]]
scheme = "other"
from = ["eng_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test_mode = 1 bypasses the reset synchronizers, so the tester drives every register reset from the pin while shifting"

# Functional crossings
[[crossing]]
scheme = "reset"
from = ["eng_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through swr_reset_sync in its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb/request*", "u_ahb/ack*", "u_ahb/u_fab_reset_sync/u_sync/*", "u_eng_reset/u_sync/*", "u_regs/*"]
to = ["*sync_stage[0]*"]
reason = "handshake request and acknowledge, each domain's reset state and the interrupt level, each through a two-stage swr_sync"

# Synthesis names the held write flag and data after the slave's reg_* outputs that they drive.
[[crossing]]
scheme = "qualified"
from = ["u_ahb/held_addr*", "u_ahb/reg_write*", "u_ahb/reg_wdata*"]
reason = "held in fabric flops while the request is up, and read only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ahb/read_word*"]
reason = "held in engine flops while the acknowledge is up, and read only after the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single word transfers only, so burst type, protection and the SEQ/NONSEQ bit do not change its response"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace every register after synthesis and are stitched by location after global placement; the RTL ties scan_out low"

[[timing.macro_pin]]
name = ["u_rtx_bank*u_macro/addr0*", "u_rtx_bank*u_macro/addr1*", "u_rtx_bank*u_macro/wmask0*",
        "u_reorder_bank*u_macro/addr0*", "u_reorder_bank*u_macro/addr1*", "u_reorder_bank*u_macro/wmask0*",
        "u_tx_desc*u_macro/addr0*", "u_tx_desc*u_macro/addr1*", "u_tx_desc*u_macro/wmask0*",
        "u_rx_desc*u_macro/addr0*", "u_rx_desc*u_macro/addr1*", "u_rx_desc*u_macro/wmask0*"]
reason = "The kit's SRAM Liberty characterizes input slew at 0.00125, 0.005 and 0.04 ns only and caps these pins at 0.04 ns, which no kit cell meets; its default_max_transition of 0.5 ns binds the same macros' other inputs. The flow reads a copy that caps these pins at 0.5 ns instead, so its repair holds them to 0.5 ns, and the sram-slew steps of make signoff check them against 0.5 ns at ss on the final layout. Sign-off holds them to the SDC's 1.0 ns."

# Port drivers and loads, as the SDC sets them
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# Scan shift keeps the functional port budgets
[[timing.port]]
name = "s_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "m_axis_*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "rtr_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 9.0]

# Scan ports: the tester gives each 40% of its chain's clock period, in both modes
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
