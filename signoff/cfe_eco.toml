include = ["signoff/cfe.limits.toml", "signoff/power_sources.toml"]
name = "cfe-eco"
design = "eco/design.json"
patience = 4

[files]
synth = "build/eco/synth/cfe.v"
def = "build/eco/final/cfe.def"
gds = "build/eco/final/cfe.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/grade/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[mode]]
name = "func"
sdc = ["constraints/cfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# crossings of the functional mode
[[crossing]]
scheme = "synchroniser"
from = ["pix_rst_n"]
modes = ["func"]
reason = "the pixel reset is asynchronous; its assertion and release pass two stages of cfe_reset_sync"

[[crossing]]
scheme = "other"
from = ["pix_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the pixel reset directly through the bypass of cfe_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.ack_q", "u_cfg_cdc.change_q", "u_cfg_cdc.req_q", "u_cfg_cdc.stat_ack_q", "u_cfg_cdc.stat_req_q"]
reason = "handshake flags of the configuration and status crossings, each into a two-stage cfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.cfg_hold_q"]
to = ["u_cfg_cdc.cfg_snap_q"]
reason = "held configuration word, captured by the pixel side only once the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.stat_hold_q"]
to = ["u_cfg_cdc.stat_q"]
reason = "held status word, captured by the fabric side only once the acknowledge has passed its synchronizer"

[[timing.macro_pin]]
name = ["u_sram_b*c*.u_macro/addr0*", "u_sram_b*c*.u_macro/addr1*", "u_sram_b*c*.u_macro/wmask0*"]
reason = "the macro's 0.04 ns transition limit on address and mask pins is met by no cell; the pins are held to the data limit of 0.75 ns"

# the shift mode keeps the functional port budgets, so the scan test sees the same environment
[[timing.port]]
name = "of_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "is_*"
modes = ["shift"]
output_ns = [0.0, 5.6]

[[timing.port]]
name = "ev_*"
modes = ["shift"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = "fab_rst_n"
modes = ["shift"]
input_ns = [0.0, 9.0]

# scan ports: the tester drives scan_in and strobes scan_out within 40% of the
# shift period; in the functional mode the pixel chains keep the object
# finder's budget and the fabric chain a budget inside the AHB one
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave acts on NONSEQ and SEQ alike and ignores IDLE and BUSY alike, so htrans[1] alone decides"

# metal-only change on the rebuilt release 1.4 layout
[frozen]
start = "build/cfe/final/cfe.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
reason = "release 1.5 is made in the metal and via layers alone, with every base layer as released in 1.4; met5 and via4 carry power only"

# the change's own targets: spare cells are connected, never added, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change's script lists 110 nets that it connects or routes again
# (build/eco/change/nets.txt), and no other net may be rerouted. The frozen
# check counts the metal fill as one net more, because the fill shapes within
# the fill's keep-away from the new wires are taken out: a copy of the changed
# layout with release 1.4's fill put back gave the listed count alone.
[[goal]]
figure = "nets_rerouted"
max = 111
