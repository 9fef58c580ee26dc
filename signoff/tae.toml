include = "signoff/tae.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final/tae.odb"
gds = "build/flow/final/tae.gds"

[[mode]]
name = "func"
sdc = ["constraints/tae_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tae_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# The flow's run-time copy of the LEF, which gives each input pin the gate area that the kit's lacks
lef = "build/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn", "rd_rst_n"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through its own domain's reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_rd_active_core/stage1*", "u_core_active_axi/stage1*", "u_axi_active_core/stage1*", "u_bank_done_core/stage1*", "u_bank_request_rd/stage1*"]
reason = "reset state and bank hand-over levels of one domain seen in another through two-flop synchronizers"

[[timing.macro_pin]]
name = ["u_bank*/u_macro/addr0*", "u_bank*/u_macro/addr1*", "u_bank*/u_macro/wmask0*"]
reason = "the SRAM Liberty sets a 0.04 ns slew limit on address and mask pins that no cell meets; the SDC's 0.75 ns limit holds them"
