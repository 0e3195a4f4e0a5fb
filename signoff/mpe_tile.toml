include = ["signoff/mpe_tile.limits.toml", "signoff/mpe_tile.bumps.toml", "signoff/handoff.toml"]
design = "design.json"

# The routed top's hand-off variant on the partition's by default; -D variant=base judges the flow's own
# result, -D variant=eco2 the second round, -D agg=NAME another partition variant, and -D stage=3_place -D
# variant=base the placed database.
[vars]
stage = "6_final"
variant = "$tile"

[files]
synth = "build/flow/results/asap7/mpe_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mpe_tile/$variant/$stage.odb"
gds = "build/flow/results/asap7/mpe_tile/$variant/6_final.gds"

# POWER
# The tile is fed at bumps, each rail's on a 50 um grid and the two rails staggered by 25 um in x and y,
# each bump on a 16 um pad joined to its rail's M9 straps under it: signoff/mpe_tile.bumps.toml, written
# by scripts/bump_sources.py, holds the feed points.

# STRUCTURE
# Bits 287 to 282 of the input message are reserved (interface, Input link): the tile ignores them.
[[allow]]
what = "unread_input"
names = ["in_data[282]", "in_data[283]", "in_data[284]", "in_data[285]", "in_data[286]", "in_data[287]"]
reason = "reserved bits of the input message, which the specification leaves unread"

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = "rtl/macros/fakeregfile_128x64.sv"

[[macro]]
name = "fakeram7_128x64"
model = "rtl/macros/fakeram7_128x64.sv"

[[macro]]
name = "fakeram_256x128"
model = "rtl/macros/fakeram_256x128.sv"

[[macro]]
name = "mpe_agg"
lef = "build/flow/results/asap7/mpe_agg/$agg/mpe_agg.lef"
gds = "build/flow/results/asap7/mpe_agg/$agg/6_final.gds"
lib = { slow = "build/flow/results/asap7/mpe_agg/$agg/mpe_agg_slow.lib", typical = "build/flow/results/asap7/mpe_agg/$agg/mpe_agg_typical.lib", fast = "build/flow/results/asap7/mpe_agg/$agg/mpe_agg_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mpe_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mpe_tile.sdc"]

# PORTS
# Scan pins are held steady outside shift. Their paths are still timed at the core clock in func mode,
# with a nominal 100 ps outside the tile.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops, clock gates take scan_en and the top's chains are stitched in the flow after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asynchronous to the tile, enters through u_sync_core_reset"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "register port reset pin, synchronized into reg_clk by u_sync_reg_reset and into clk by u_sync_reg_reset_core"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both reset pins steady through shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport*core_req*"]
reason = "register request level, held until the core's done returns, enters clk through u_regs.u_sync_req"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs*core_done*"]
reason = "core done level, held until the request falls (a core reset leaves it alone), enters reg_clk through u_regport.u_sync_done"

[[crossing]]
scheme = "qualified"
from = ["u_regport*core_we*", "u_regport*core_addr*", "u_regport*core_wdata*"]
reason = "access held stable while the request level is high; the core samples it after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs*core_rdata*"]
reason = "read data held while the done level is high (a core reset leaves it alone, and the next access starts after the done level falls); reg_rdata takes it after the synchronized done"
