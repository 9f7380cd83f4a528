# ------------------------------------------------------------------------------
# cgw.toml : sign-off configuration of the cgw block
# ------------------------------------------------------------------------------

include  = "signoff/cgw.limits.toml"
design   = "design.json"
patience = 4

[vars]
results = "build/flow/results/sky130hd/cgw/rc2"
views   = "build/flow/views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cgw_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cgw_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Run-time LEF copies with ANTENNAGATEAREA on every input pin
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "$views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "$views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*u_sram*/addr0*", "*u_sram*/wmask0*", "*u_sram*/addr1*"]
reason = "the SRAM view sets a 0.04 ns transition limit on address and mask pins that no kit cell can drive; the SDC's limit holds them instead"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains, lockup latches and the scan_out gates are added after floorplan and placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of each scan chain"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

# Header lane pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_in_req_lane.write_gray"]
reason = "Gray write pointer of the inbound request lane, into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_req_lane.commit_gray"]
reason = "Gray commit pointer of the inbound request lane, back into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_rsp_lane.write_gray"]
reason = "Gray write pointer of the inbound response lane, into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_rsp_lane.commit_gray"]
reason = "Gray commit pointer of the inbound response lane, back into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_rsp_lane.write_gray"]
reason = "Gray write pointer of the outbound response lane, into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_rsp_lane.commit_gray"]
reason = "Gray commit pointer of the outbound response lane, back into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_int_lane.write_gray"]
reason = "Gray write pointer of the outbound intervention lane, into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_int_lane.commit_gray"]
reason = "Gray commit pointer of the outbound intervention lane, back into clk_core"

# Header lane words
[[crossing]]
scheme = "qualified"
from   = ["u_in_req_lane.entry"]
to     = ["u_in_req_lane.read_data"]
reason = "header words of the inbound request lane, loaded into the head register and marked valid only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_in_rsp_lane.entry"]
to     = ["u_in_rsp_lane.read_data"]
reason = "header words of the inbound response lane, loaded into the head register and marked valid only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_out_rsp_lane.entry"]
to     = ["u_out_rsp_lane.read_data"]
reason = "header words of the outbound response lane, loaded into the head register and marked valid only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_out_int_lane.entry"]
to     = ["u_out_int_lane.read_data"]
reason = "header words of the outbound intervention lane, loaded into the head register and marked valid only below the synchronized write pointer"

# Data buffer pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_in_buf.write_gray"]
reason = "Gray granule write pointer of the inbound data buffer, into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_in_buf.release_gray"]
reason = "Gray granule release pointer of the inbound data buffer, back into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_buf.write_gray"]
reason = "Gray granule write pointer of the outbound data buffer, into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_out_buf.release_gray"]
reason = "Gray granule release pointer of the outbound data buffer, back into clk_core"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request"]
reason = "request level of the four-phase register handshake, from the APB registers into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.acknowledge"]
reason = "acknowledge level of the four-phase register handshake, from the core registers into pclk"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_op", "u_apb_regs.request_select", "u_apb_regs.request_value"]
reason = "operation, field select and value held by the APB registers from before the request rises. The core takes them only in the cycle in which its synchronized request first shows, through the gated configuration copy, the gated read snapshot and the status clear"

[[crossing]]
scheme = "qualified"
from   = ["u_core_regs.read_data"]
to     = ["u_apb_regs.apb_prdata"]
reason = "read snapshot held by the core registers from before the acknowledge rises. The APB side loads apb_prdata only once its synchronized acknowledge shows"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.status"]
reason = "sticky STATUS flags for apb_irq, each synchronized into pclk on its own because the flags are independent of each other"

# Link session
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_regs.core_open"]
reason = "core side open for the link session, set after the inbound flush is done, into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.link_open"]
reason = "link side open for the link session, into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.protocol_toggle"]
reason = "toggle of the link receive protocol error event, into clk_core, where each change counts as one event"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset port into the core reset synchronizer, and through its OR with rst_link_n into the crossing reset synchronizers of clk_core and clk_link"

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
modes  = ["func"]
reason = "asynchronous link reset port into the link reset synchronizer, and through its OR with rst_core_n into the crossing reset synchronizers of clk_core and clk_link"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
modes  = ["func"]
reason = "asynchronous APB reset port into the APB reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset.stage2"]
modes  = ["func"]
reason = "synchronized core reset clears the core-alive synchronizers of clk_link and pclk, which release two of their own edges after the core leaves reset"

[[crossing]]
scheme = "reset"
from   = ["u_link_reset.stage2"]
modes  = ["func"]
reason = "synchronized link reset clears the link-alive synchronizer of clk_core, which releases two core edges after the link leaves reset"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload,seed=1"
