# alabaster_dfe: top-level sign-off configuration

include = "signoff/alabaster_dfe.limits.toml"
design  = "design.json"

[files]
synth = "build/alabaster_dfe/synth.v"
odb   = "build/alabaster_dfe/final.odb"
gds   = "build/alabaster_dfe/final.gds"

[[mode]]
name = "func"
sdc  = ["constraints/alabaster_dfe.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/alabaster_dfe.shift.sdc"]

# context SRAMs, one per channel
[[macro]]
name = "fakeram7_256x32"

# coefficient store; the kit ships no model of it
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# channel partition, hardened and placed eight times
[[macro]]
name = "dfe_channel"
lef  = "build/dfe_channel/dfe_channel.lef"
gds  = "build/dfe_channel/final.gds"
lib  = { slow = "build/dfe_channel/dfe_channel_SS.lib", typical = "build/dfe_channel/dfe_channel_TT.lib", fast = "build/dfe_channel/dfe_channel_FF.lib" }

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the plain flops before placement, and the chains are stitched in the layout"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the block reset from outside, released by the two-stage synchronizer on clk_f"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan shift keeps the same synchronizer, which no chain passes through"

# Port budgets that the specification leaves to the team
[[timing.port]]
name      = "q_phase_*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.400]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10
