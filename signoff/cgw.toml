# ------------------------------------------------------------------------------
# cgw.toml : sign-off configuration of the cgw block
# ------------------------------------------------------------------------------

include  = "signoff/cgw.limits.toml"
design   = "design.json"
patience = 4

[vars]
results = "build/flow/results/sky130hd/cgw/rc39_eco"
views   = "build/flow/views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ------------------------------------------------------------------------------
# Benches beside the main testbench
# ------------------------------------------------------------------------------

# The main testbench with checks bound to internal nets: the fixed latencies,
# the acceptance rate, header lane reads and reset pulse widths. The main
# bench itself stays at the ports. The overlap run releases each reset as
# another is asserted.
[[extra_bench]]
top      = "cgw_tb"
files    = ["tb/cgw_bench_pkg.sv", "tb/cgw_tb.sv", "tb/cgw_latency_bind.sv", "tb/cgw_reset_bind.sv"]
plusargs = ["+test=workload +seed=1", "+test=conflicts +seed=4", "+test=overlap +seed=12"]

# Two gateways that are each other's sharers, behind one endpoint, with
# requests with data from a third node (specification section 17.4)
[[extra_bench]]
top      = "cgw_pair_tb"
files    = ["tb/cgw_pair_node.sv", "tb/cgw_pair_tb.sv"]
plusargs = ["+seed=1"]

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

# Ports that the interface fixes or ignores
[[allow]]
what   = "constant_output"
names  = ["ace_araddr[0]", "ace_araddr[1]", "ace_araddr[2]", "ace_araddr[3]", "ace_araddr[4]",
          "ace_awaddr[0]", "ace_awaddr[1]", "ace_awaddr[2]", "ace_awaddr[3]", "ace_awaddr[4]",
          "ace_arlen[2]", "ace_arlen[3]", "ace_arlen[4]", "ace_arlen[5]", "ace_arlen[6]", "ace_arlen[7]",
          "ace_arsnoop[1]", "ace_awid[5]"]
reason = "addresses are granule aligned, read bursts are of one or four beats, ReadOnce and MakeInvalid differ in the other snoop bits, and write IDs are table entries below 32"

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
          "srio_rx_header[29]", "srio_rx_header[30]", "srio_rx_header[31]", "srio_rx_header[32]",
          "srio_rx_header[33]", "srio_rx_header[34]", "srio_rx_header[35]",
          "srio_rx_header[44]", "srio_rx_header[45]", "srio_rx_header[46]", "srio_rx_header[47]",
          "srio_rx_header[48]", "srio_rx_header[49]", "srio_rx_header[50]", "srio_rx_header[51]"]
reason = "no register field lies above bit 15, and the block reads neither the reserved bits nor sec_pe and dst_pe of inbound headers, since the endpoint routes by dst_pe and every answer goes to the sender"

# Registers that synthesis recodes
[[retimed]]
registers = ["u_core.u_resp_builder.rsp_tail[63]", "u_core.u_resp_builder.rsp_tail[62]",
             "u_core.u_resp_builder.rsp_tail[60]", "out_rsp_header[60]", "out_rsp_header[62]"]
reason    = "synthesis keeps no flip-flop for these ftype bits of a response header, whose values follow from other bits of the same word, and computes them after the register"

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
reason = "header words of the inbound request lane, loaded into the head register through a clock gate that opens only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_in_rsp_lane.entry"]
to     = ["u_in_rsp_lane.read_data"]
reason = "header words of the inbound response lane, loaded into the head register through a clock gate that opens only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_out_rsp_lane.entry"]
to     = ["u_out_rsp_lane.read_data"]
reason = "header words of the outbound response lane, loaded into the head register through a clock gate that opens only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_out_int_lane.entry"]
to     = ["u_out_int_lane.read_data"]
reason = "header words of the outbound intervention lane, loaded into the head register through a clock gate that opens only below the synchronized write pointer"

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
reason = "core side open for the link session, one core cycle after link_alive rises, into clk_link"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.link_open"]
reason = "link side open for the link session, into clk_core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_rx.protocol_toggle"]
reason = "toggle of the link receive protocol error event, into clk_core, where each change counts as one event. Only the crossing pointer reset clears it, and the core counts no change until four cycles after that reset ends, so a link reset alone makes no change"

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
modes  = ["func"]
reason = "asynchronous core reset port into the core reset synchronizer of clk_core"

[[crossing]]
scheme = "reset"
from   = ["rst_link_n"]
modes  = ["func"]
reason = "asynchronous link reset port into the link reset synchronizer of clk_link"

[[crossing]]
scheme = "reset"
from   = ["rst_apb_n"]
modes  = ["func"]
reason = "asynchronous APB reset port into the APB reset synchronizer"

# Alive flags
[[crossing]]
scheme = "synchroniser"
from   = ["u_core_reset.stage2"]
to     = ["u_core_alive_sync.stage1", "u_apb_regs.u_core_alive_sync.stage1"]
modes  = ["func"]
reason = "core reset level, sampled as data by the core-alive flags of clk_link and pclk, two stages without a reset. On assertion each flag falls on the second edge of its own clock, and the link side then flushes and the APB side ends its access. On release it rises on the second edge after the core reset synchronizer releases. The reader's own reset leaves the stages alone, so a flag falls only with a core reset"

[[crossing]]
scheme = "synchroniser"
from   = ["u_link_reset.stage2"]
to     = ["u_link_alive_sync.stage1"]
modes  = ["func"]
reason = "link reset level, sampled as data by the link-alive flag of clk_core, two stages without a reset. On assertion link_alive falls on the second core edge, and link_up falls and STATUS.link_reset is set on the next. On release it rises on the second core edge after the link reset synchronizer releases. A core reset leaves the stages alone"

# Crossing pointer reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_cross_core_reset.g_hold.held_n"]
modes  = ["func"]
reason = "the core side's decision to reset the crossing pointers, taken while the core is in reset and link_alive is low, into the reset join of clk_link, whose two stages sample it ORed with the link reset. It asserts and releases on core edges and stays low for at least four core cycles, so clk_link samples it on two edges or more. The link side's pointers are reset only while both it and the core side's are"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
mode     = "func"
workload = "test=workload,seed=1"

# The supply enters at the met5 strap ends on the east and west edges. The
# points below are generated by scripts/power_sources.tcl from rc5's floorplan
# database (the grid is fixed from the floorplan on, and rc3's gave the same).
sources.VDD = [
    ["met5", 1.00, 1989.92],
    ["met5", 1549.00, 1989.92],
    ["met5", 1.00, 1962.32],
    ["met5", 1549.00, 1962.32],
    ["met5", 1.00, 1934.72],
    ["met5", 1549.00, 1934.72],
    ["met5", 1.00, 1907.12],
    ["met5", 1549.00, 1907.12],
    ["met5", 1.00, 1879.52],
    ["met5", 1549.00, 1879.52],
    ["met5", 1.00, 1851.92],
    ["met5", 1549.00, 1851.92],
    ["met5", 1.00, 1824.32],
    ["met5", 1549.00, 1824.32],
    ["met5", 1.00, 1796.72],
    ["met5", 1549.00, 1796.72],
    ["met5", 1.00, 1769.12],
    ["met5", 1549.00, 1769.12],
    ["met5", 1.00, 1741.52],
    ["met5", 1549.00, 1741.52],
    ["met5", 1.00, 1713.92],
    ["met5", 1549.00, 1713.92],
    ["met5", 1.00, 1686.32],
    ["met5", 1549.00, 1686.32],
    ["met5", 1.00, 1658.72],
    ["met5", 1549.00, 1658.72],
    ["met5", 1.00, 1631.12],
    ["met5", 1549.00, 1631.12],
    ["met5", 1.00, 1603.52],
    ["met5", 1549.00, 1603.52],
    ["met5", 1.00, 1575.92],
    ["met5", 1549.00, 1575.92],
    ["met5", 1.00, 1548.32],
    ["met5", 1549.00, 1548.32],
    ["met5", 1.00, 1520.72],
    ["met5", 1549.00, 1520.72],
    ["met5", 1.00, 1493.12],
    ["met5", 1549.00, 1493.12],
    ["met5", 1.00, 1465.52],
    ["met5", 1549.00, 1465.52],
    ["met5", 1.00, 1437.92],
    ["met5", 1549.00, 1437.92],
    ["met5", 1.00, 1410.32],
    ["met5", 1549.00, 1410.32],
    ["met5", 1.00, 1382.72],
    ["met5", 1549.00, 1382.72],
    ["met5", 1.00, 1355.12],
    ["met5", 1549.00, 1355.12],
    ["met5", 1.00, 1327.52],
    ["met5", 1549.00, 1327.52],
    ["met5", 1.00, 1299.92],
    ["met5", 1549.00, 1299.92],
    ["met5", 1.00, 1272.32],
    ["met5", 1549.00, 1272.32],
    ["met5", 1.00, 1244.72],
    ["met5", 1549.00, 1244.72],
    ["met5", 1.00, 1217.12],
    ["met5", 1549.00, 1217.12],
    ["met5", 1.00, 1189.52],
    ["met5", 1549.00, 1189.52],
    ["met5", 1.00, 1161.92],
    ["met5", 1549.00, 1161.92],
    ["met5", 1.00, 1134.32],
    ["met5", 1549.00, 1134.32],
    ["met5", 1.00, 1106.72],
    ["met5", 1549.00, 1106.72],
    ["met5", 1.00, 1079.12],
    ["met5", 1549.00, 1079.12],
    ["met5", 1.00, 1051.52],
    ["met5", 1549.00, 1051.52],
    ["met5", 1.00, 1023.92],
    ["met5", 1549.00, 1023.92],
    ["met5", 1.00, 996.32],
    ["met5", 1549.00, 996.32],
    ["met5", 1.00, 968.72],
    ["met5", 1549.00, 968.72],
    ["met5", 1.00, 941.12],
    ["met5", 1549.00, 941.12],
    ["met5", 1.00, 913.52],
    ["met5", 1549.00, 913.52],
    ["met5", 1.00, 885.92],
    ["met5", 1549.00, 885.92],
    ["met5", 1.00, 858.32],
    ["met5", 1549.00, 858.32],
    ["met5", 1.00, 830.72],
    ["met5", 1549.00, 830.72],
    ["met5", 1.00, 803.12],
    ["met5", 1549.00, 803.12],
    ["met5", 1.00, 775.52],
    ["met5", 1549.00, 775.52],
    ["met5", 1.00, 747.92],
    ["met5", 1549.00, 747.92],
    ["met5", 1.00, 720.32],
    ["met5", 1549.00, 720.32],
    ["met5", 1.00, 692.72],
    ["met5", 1549.00, 692.72],
    ["met5", 1.00, 665.12],
    ["met5", 1549.00, 665.12],
    ["met5", 1.00, 637.52],
    ["met5", 1549.00, 637.52],
    ["met5", 1.00, 609.92],
    ["met5", 1549.00, 609.92],
    ["met5", 1.00, 582.32],
    ["met5", 1549.00, 582.32],
    ["met5", 1.00, 554.72],
    ["met5", 1549.00, 554.72],
    ["met5", 1.00, 527.12],
    ["met5", 1549.00, 527.12],
    ["met5", 1.00, 499.52],
    ["met5", 1549.00, 499.52],
    ["met5", 1.00, 471.92],
    ["met5", 1549.00, 471.92],
    ["met5", 1.00, 444.32],
    ["met5", 1549.00, 444.32],
    ["met5", 1.00, 416.72],
    ["met5", 1549.00, 416.72],
    ["met5", 1.00, 389.12],
    ["met5", 1549.00, 389.12],
    ["met5", 1.00, 361.52],
    ["met5", 1549.00, 361.52],
    ["met5", 1.00, 333.92],
    ["met5", 1549.00, 333.92],
    ["met5", 1.00, 306.32],
    ["met5", 1549.00, 306.32],
    ["met5", 1.00, 278.72],
    ["met5", 1549.00, 278.72],
    ["met5", 1.00, 251.12],
    ["met5", 1549.00, 251.12],
    ["met5", 1.00, 223.52],
    ["met5", 1549.00, 223.52],
    ["met5", 1.00, 195.92],
    ["met5", 1549.00, 195.92],
    ["met5", 1.00, 168.32],
    ["met5", 1549.00, 168.32],
    ["met5", 1.00, 140.72],
    ["met5", 1549.00, 140.72],
    ["met5", 1.00, 113.12],
    ["met5", 1549.00, 113.12],
    ["met5", 1.00, 85.52],
    ["met5", 1549.00, 85.52],
    ["met5", 1.00, 57.92],
    ["met5", 1549.00, 57.92],
    ["met5", 1.00, 30.32],
    ["met5", 1549.00, 30.32]
]
sources.VSS = [
    ["met5", 1.00, 2003.72],
    ["met5", 1549.00, 2003.72],
    ["met5", 1.00, 1976.12],
    ["met5", 1549.00, 1976.12],
    ["met5", 1.00, 1948.52],
    ["met5", 1549.00, 1948.52],
    ["met5", 1.00, 1920.92],
    ["met5", 1549.00, 1920.92],
    ["met5", 1.00, 1893.32],
    ["met5", 1549.00, 1893.32],
    ["met5", 1.00, 1865.72],
    ["met5", 1549.00, 1865.72],
    ["met5", 1.00, 1838.12],
    ["met5", 1549.00, 1838.12],
    ["met5", 1.00, 1810.52],
    ["met5", 1549.00, 1810.52],
    ["met5", 1.00, 1782.92],
    ["met5", 1549.00, 1782.92],
    ["met5", 1.00, 1755.32],
    ["met5", 1549.00, 1755.32],
    ["met5", 1.00, 1727.72],
    ["met5", 1549.00, 1727.72],
    ["met5", 1.00, 1700.12],
    ["met5", 1549.00, 1700.12],
    ["met5", 1.00, 1672.52],
    ["met5", 1549.00, 1672.52],
    ["met5", 1.00, 1644.92],
    ["met5", 1549.00, 1644.92],
    ["met5", 1.00, 1617.32],
    ["met5", 1549.00, 1617.32],
    ["met5", 1.00, 1589.72],
    ["met5", 1549.00, 1589.72],
    ["met5", 1.00, 1562.12],
    ["met5", 1549.00, 1562.12],
    ["met5", 1.00, 1534.52],
    ["met5", 1549.00, 1534.52],
    ["met5", 1.00, 1506.92],
    ["met5", 1549.00, 1506.92],
    ["met5", 1.00, 1479.32],
    ["met5", 1549.00, 1479.32],
    ["met5", 1.00, 1451.72],
    ["met5", 1549.00, 1451.72],
    ["met5", 1.00, 1424.12],
    ["met5", 1549.00, 1424.12],
    ["met5", 1.00, 1396.52],
    ["met5", 1549.00, 1396.52],
    ["met5", 1.00, 1368.92],
    ["met5", 1549.00, 1368.92],
    ["met5", 1.00, 1341.32],
    ["met5", 1549.00, 1341.32],
    ["met5", 1.00, 1313.72],
    ["met5", 1549.00, 1313.72],
    ["met5", 1.00, 1286.12],
    ["met5", 1549.00, 1286.12],
    ["met5", 1.00, 1258.52],
    ["met5", 1549.00, 1258.52],
    ["met5", 1.00, 1230.92],
    ["met5", 1549.00, 1230.92],
    ["met5", 1.00, 1203.32],
    ["met5", 1549.00, 1203.32],
    ["met5", 1.00, 1175.72],
    ["met5", 1549.00, 1175.72],
    ["met5", 1.00, 1148.12],
    ["met5", 1549.00, 1148.12],
    ["met5", 1.00, 1120.52],
    ["met5", 1549.00, 1120.52],
    ["met5", 1.00, 1092.92],
    ["met5", 1549.00, 1092.92],
    ["met5", 1.00, 1065.32],
    ["met5", 1549.00, 1065.32],
    ["met5", 1.00, 1037.72],
    ["met5", 1549.00, 1037.72],
    ["met5", 1.00, 1010.12],
    ["met5", 1549.00, 1010.12],
    ["met5", 1.00, 982.52],
    ["met5", 1549.00, 982.52],
    ["met5", 1.00, 954.92],
    ["met5", 1549.00, 954.92],
    ["met5", 1.00, 927.32],
    ["met5", 1549.00, 927.32],
    ["met5", 1.00, 899.72],
    ["met5", 1549.00, 899.72],
    ["met5", 1.00, 872.12],
    ["met5", 1549.00, 872.12],
    ["met5", 1.00, 844.52],
    ["met5", 1549.00, 844.52],
    ["met5", 1.00, 816.92],
    ["met5", 1549.00, 816.92],
    ["met5", 1.00, 789.32],
    ["met5", 1549.00, 789.32],
    ["met5", 1.00, 761.72],
    ["met5", 1549.00, 761.72],
    ["met5", 1.00, 734.12],
    ["met5", 1549.00, 734.12],
    ["met5", 1.00, 706.52],
    ["met5", 1549.00, 706.52],
    ["met5", 1.00, 678.92],
    ["met5", 1549.00, 678.92],
    ["met5", 1.00, 651.32],
    ["met5", 1549.00, 651.32],
    ["met5", 1.00, 623.72],
    ["met5", 1549.00, 623.72],
    ["met5", 1.00, 596.12],
    ["met5", 1549.00, 596.12],
    ["met5", 1.00, 568.52],
    ["met5", 1549.00, 568.52],
    ["met5", 1.00, 540.92],
    ["met5", 1549.00, 540.92],
    ["met5", 1.00, 513.32],
    ["met5", 1549.00, 513.32],
    ["met5", 1.00, 485.72],
    ["met5", 1549.00, 485.72],
    ["met5", 1.00, 458.12],
    ["met5", 1549.00, 458.12],
    ["met5", 1.00, 430.52],
    ["met5", 1549.00, 430.52],
    ["met5", 1.00, 402.92],
    ["met5", 1549.00, 402.92],
    ["met5", 1.00, 375.32],
    ["met5", 1549.00, 375.32],
    ["met5", 1.00, 347.72],
    ["met5", 1549.00, 347.72],
    ["met5", 1.00, 320.12],
    ["met5", 1549.00, 320.12],
    ["met5", 1.00, 292.52],
    ["met5", 1549.00, 292.52],
    ["met5", 1.00, 264.92],
    ["met5", 1549.00, 264.92],
    ["met5", 1.00, 237.32],
    ["met5", 1549.00, 237.32],
    ["met5", 1.00, 209.72],
    ["met5", 1549.00, 209.72],
    ["met5", 1.00, 182.12],
    ["met5", 1549.00, 182.12],
    ["met5", 1.00, 154.52],
    ["met5", 1549.00, 154.52],
    ["met5", 1.00, 126.92],
    ["met5", 1549.00, 126.92],
    ["met5", 1.00, 99.32],
    ["met5", 1549.00, 99.32],
    ["met5", 1.00, 71.72],
    ["met5", 1549.00, 71.72],
    ["met5", 1.00, 44.12],
    ["met5", 1549.00, 44.12],
    ["met5", 1.00, 16.52],
    ["met5", 1549.00, 16.52]
]
