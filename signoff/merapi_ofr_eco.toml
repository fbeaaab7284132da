include = "signoff/merapi_ofr_eco.limits.toml"
design = "eco/design.json"

[vars]
results = "build/config/flow/orfs/results/asap7/merapi_ofr/base"
final = "6_final"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/$final.def"
gds = "$results/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops become scan flops after the floorplan and are stitched into 32 chains after the first placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from pclk flops to clk flops"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte offset is ignored, and the bridge answers from its own registered ready without the access strobe"

[[retimed]]
registers = ["u_gather.edge_cycle_q*"]
reason = "the three copies of the edge-pass select load one value every cycle, and the RTL reader packs their copy index into a word with copy 0 at the top bit, so names would pair copy 0 of the netlist with copy 2 of the RTL. The netlist is proved equal to the RTL from reset, and with the copies left unpaired the registers that read them are proved here too"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchroniser in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode takes each reset straight from its port, which the tester holds steady through the shift"

# apb request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req$*", "u_regs.ack$*", "u_core_reset.stage2$*"]
modes = ["func"]
reason = "four-phase request and acknowledge, and the core reset into the bridge, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_write$*", "u_apb.req_addr*", "u_apb.req_wdata*", "u_apb.req_strb*", "u_regs.ack_rdata*", "u_regs.ack_err$*"]
modes = ["func"]
reason = "held stable while the request or the acknowledge is up, and read only after its synchronised edge"

# The top testbench sees only the ports. This one runs its tests with a probe on every clock gate, and
# holds each gate to the idle rules of the clock gating section of the specification. The last four
# runs are directed cases at the ends of phases and in resets; the top bench already has its twelve.
[[extra_bench]]
top = "merapi_ofr_gating_tb"
files = ["build/config/src/tb/merapi_ofr_tb.sv", "build/config/src/tb/merapi_ofr_gating_tb.sv"]
plusargs = ["+test=idle", "+test=workload", "+test=partial", "+test=framing", "+test=core_reset",
            "+test=drain_end", "+test=tile_turn", "+test=reset_gates", "+test=ingress_edges"]

# The change is made on the released routed database, whose DEF the register change copies as it starts.
[frozen]
start = "build/config/start/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the netlist and logic change with the function: the CONFIG register and the new ID revision join the D pins of ack_rdata and ack_err through new cells. No released cell is replaced, resized or moved, so no exception is listed. Filler cells, removed where the new cells go and inserted again around them, are not compared by the check"

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "nets_rerouted"
