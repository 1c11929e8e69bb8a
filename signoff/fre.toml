include = ["signoff/fre.limits.toml", "signoff/fre.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/fre/1_synth.v"
odb = "build/fre/6_final.odb"
gds = "build/fre/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["flow/sdc/fre_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/fre_mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/fre_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/fre_capture.sdc"]

# macro model with a correct write and fault injection for the BIST runs
[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# scan is stitched in the placement stage
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_out gating are added after synthesis"

# the floorplan check must catch a macro moved off the row
[[fault]]
name = "moved_macro"
build = "openroad -no_init -exit tests/faults/move_macro.tcl"
command = "openroad -no_init -exit flow/check_floorplan.tcl"
says = "FAIL"
needs = ["build/fre/4_place.odb"]

# the state register holds only the five encoded states
[[coverage.exclude]]
module = "fre_bist_ctrl"
text = ["default: begin"]
reason = "no input leads to an unused state code; the default arm only returns a corrupted state to idle"

# clock-domain crossings between the ring and the core
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request", "u_regs.acknowledge"]
reason = "request and acknowledge levels of the ring access handshake, each through a two-flop synchronizer"

# In shift and capture the tester drives the reset pins as timed inputs and
# the synchronized resets are held inactive, so no reset crosses a domain;
# the synchronizer stages are scan flops, which shift along their chains.
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift", "capture"]
reason = "in test modes the reset pins are inputs timed against the group clocks by the mode constraints, and the synchronized resets are held inactive; each synchronizer's first stage also feeds the next flop of its scan chain, which shifts in step with it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_clocking.u_core_reset_sync.u_sync.stage", "u_clocking.u_core_reset_ring_sync.u_sync.stage", "u_clocking.u_ring_reset_sync.u_sync.stage", "u_clocking.u_ring_reset_core_sync.u_sync.stage"]
reason = "each pin reaches every domain that it resets through that domain's two-flop synchronizer, for assertion and release alike, and each domain resets synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_address", "u_regs.held_write", "u_regs.held_start"]
reason = "access words held in the ring domain while request is high; the core reads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_data", "u_regs.answer_status"]
reason = "answer held in the core domain from acknowledge until request falls; the ring node sends it only after the synchronized acknowledge completes the access"

# release 1.1: cells that do no work and leakage that slack allows come out,
# at the same outline (release 1.0, signoff-5: 8,808.0 um2 and 99.3 mW)
[[goal]]
figure = "cell_area_um2"
max = 8500

[[goal]]
figure = "power_mw"
max = 99.2
