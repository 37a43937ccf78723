# ----------------------------------------------------------------------------
# mottramite_evm.toml
# Sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/mottramite_evm.limits.toml"
design  = "design.json"

# A trial build in another folder is judged with -D build=FOLDER.
[vars]
build = "build/mottramite_evm"

[files]
synth = "$build/1_synth.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram_256x64"

# ---------------------------------------------------------------- ports

# Every input is driven by the repeater at the edge of the neighbouring block,
# and every output drives about two such inputs and a short wire.
[[timing.port]]
name     = "*"
driver   = "BUFx4_ASAP7_75t_R"
load_ff  = 3

# Shift mode keeps the functional budgets on the stream and bus ports.
[[timing.port]]
name      = "obs_*"
modes     = ["shift"]
input_ns  = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name      = "ref_*"
modes     = ["shift"]
input_ns  = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name      = "wgt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.518]
output_ns = [0.0, 0.518]

[[timing.port]]
name      = "ahb_*"
modes     = ["shift"]
input_ns  = [0.0, 0.900]
output_ns = [0.0, 0.900]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.900]

# Scan ports are sampled by the tester at half its period in shift mode. In
# functional mode they keep half the period of their chain's clock, though
# nothing but the chains uses them.
[[timing.port]]
name      = "scan_in[8]"
modes     = ["func"]
input_ns  = [0.0, 1.0]

[[timing.port]]
name      = "scan_out[8]"
modes     = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.47]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "the chains are stitched by placed location after global placement, so the RTL has the scan ports with scan_out tied low"

# ---------------------------------------------------------------- unread inputs

# AHB-Lite signals that a slave with only single word transfers does not
# decode, write data above the widest register field, and the unused top
# byte of the observation beat.
[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]",
          "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]",
          "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]",
          "obs_tdata[24]", "obs_tdata[25]", "obs_tdata[26]", "obs_tdata[27]",
          "obs_tdata[28]", "obs_tdata[29]", "obs_tdata[30]", "obs_tdata[31]"]
reason = "the slave takes single word transfers of NONSEQ or SEQ alike and ignores burst and protection, no register field reaches above bit 19, and the top byte of an observation beat is reserved"

# ---------------------------------------------------------------- crossings

# Toggle handshakes and status bits, each through a two-stage synchronizer
# in the receiving domain.
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.command_request_q", "u_cdc.command_seen_q", "u_cdc.event_request_q", "u_cdc.event_seen_q",
          "u_cdc.grid_request_q", "u_cdc.grid_ack_q", "u_ctrl.core_status"]
reason = "request and acknowledge toggles of the command, event and grid read handshakes, and the level status bits, enter evm_sync in the other domain"

# Each reset is asserted at once and released through two stages in each
# domain that it resets.
[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.meta_q", "u_fabric_reset_sync.reset_out_n",
          "u_fabric_reset_in_core.meta_q", "u_fabric_reset_in_core.reset_out_n"]
reason = "the fabric reset enters the reset synchronizers of hclk and of clk only"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.meta_q", "u_core_reset_sync.reset_out_n",
          "u_core_reset_in_fabric.meta_q", "u_core_reset_in_fabric.reset_out_n"]
reason = "the core reset enters the reset synchronizers of clk and of hclk only"

# Held words that the receiving domain takes only after the handshake's
# synchronized toggle, while the sender keeps them still.
[[crossing]]
scheme = "qualified"
from   = ["u_cdc.command_hold_q", "u_cdc.yshift_hold_q", "u_cdc.energy_threshold_hold_q", "u_cdc.corr_threshold_hold_q",
          "u_cdc.layer_disable_hold_q"]
reason = "the command and the configuration, layer disable included, are held in hclk from the request toggle until the acknowledge returns, and clk takes them when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.grid_address_hold_q"]
reason = "the grid address is held in hclk from the read request until its acknowledge, and clk takes it when the synchronized request toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.grid_data_q"]
reason = "the grid word is held in clk from its capture until the next read request, and hclk takes it when the synchronized acknowledge toggles"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.event_hold_q"]
reason = "the collected events are held in clk from the event request until its acknowledge, and hclk takes them when the synchronized request toggles"

# ---------------------------------------------------------------- coverage

[[coverage.exclude]]
module = "evm_error"
text   = ["ref_word = ref_total[32]"]
reason = "the reference energy of one RB reaches 2^32 - 1 only after about 11,000 data symbols, far beyond a bench run"
