include = "signoff/prx.limits.toml"
design = "design.json"
patience = 3

[vars]
stage = "5_final"
results = "build/prx"

[files]
synth = "$results/synth/prx.v"
def = "$results/$stage.def"
gds = "$results/5_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[extra_bench]]
top = "prx_estimator_reset_tb"
files = ["tests/reset/prx_estimator_reset_tb.sv"]
plusargs = ["+case=estimator_reset"]

[[fault]]
patch = "tests/faults/estimator_valid4_reset.patch"
command = "make estimator-reset"
says = "BENCH FAIL"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after synthesis"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "APB decodes word addresses only, and the protection attributes are accepted without effect"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field in these write-data bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.cmd_request", "u_apb_regs.ctrl_enable", "u_apb_regs.req_seen", "u_sequencer.cmd_ack", "u_sequencer.status_req"]
reason = "the command request, the status toggle, their acknowledges and the enable level each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["presetn"]
to = ["u_apb_regs.u_reset_sync.stage1", "u_apb_regs.u_reset_sync.stage2", "u_sequencer.u_apb_reset_seen.stage1", "u_sequencer.u_apb_reset_seen.stage2"]
reason = "presetn reaches its own reset synchronizer and the core's indicator of an APB-side reset, both asserted asynchronously and released through two flops; the indicator reaches the core's logic through a two-flop synchronizer of the core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_apb_regs.u_core_reset_seen.stage1", "u_apb_regs.u_core_reset_seen.stage2", "u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
reason = "core_rst_n reaches its own reset synchronizer and the APB side's indicator of a core reset, both asserted asynchronously and released through two flops; the indicator reaches the register file through a two-flop synchronizer of pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.cfg_k", "u_apb_regs.cfg_f1", "u_apb_regs.cfg_f2"]
reason = "the configuration is held while the receiver is disabled and idle, and the core copies it on the synchronized rise of ENABLE; a derivation lasts at least four core_clk cycles, so ENABLE, cleared by the same presetn as the configuration, has crossed and stops any derivation from a copy taken while presetn was clearing it"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.snap_*"]
reason = "the status snapshot is held by the core from its request toggle to the acknowledge and has no reset, so core_rst_n never changes it, and the APB side captures it on the synchronized request edge"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, the edge of their own tables, which no cell meets over a wire; the SDC holds these pins to the 0.5 ns that the macros allow on their other inputs"
