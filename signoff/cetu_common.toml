[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through their own domain's synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode takes the reset pins straight to the flops while scan shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.bus_request", "u_bridge.ready_seen", "u_regs.base_ready", "u_regs.bus_ack", "u_regs.irq"]
reason = "request, acknowledge, ready echo and interrupt levels of the four-phase APB handshake, each through a two-flop cetu_sync"

[[crossing]]
scheme = "reset"
from = ["u_bridge.bridge_up", "u_regs.base_reset"]
reason = "each side's reset state enters the other domain through its own synchronizer, so either reset clears both ends of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bus_addr", "u_bridge.bus_wdata", "u_bridge.bus_write"]
reason = "address, write data and direction hold from the request's rise until the acknowledge returns, and the base side takes them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "read data and error hold while the acknowledge is high, and the bridge takes them only behind the synchronized acknowledge"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are word aligned, so the byte-address bits [1:0] are ignored as the interface manual states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[power]
workload = "test=workload"
# feed points where the chip's TopMetal2 straps, 150 um apart for each net, cross the block's TopMetal1 straps
sources.VDD = [
    ["TopMetal1", 56.52, 86.34], ["TopMetal1", 116.52, 86.34], ["TopMetal1", 176.52, 86.34], ["TopMetal1", 236.52, 86.34], ["TopMetal1", 296.52, 86.34], ["TopMetal1", 356.52, 86.34], ["TopMetal1", 416.52, 86.34], ["TopMetal1", 476.52, 86.34], ["TopMetal1", 536.52, 86.34], ["TopMetal1", 596.52, 86.34], ["TopMetal1", 656.52, 86.34], ["TopMetal1", 716.52, 86.34], ["TopMetal1", 776.52, 86.34], ["TopMetal1", 836.52, 86.34], ["TopMetal1", 896.52, 86.34], ["TopMetal1", 956.52, 86.34], ["TopMetal1", 1016.52, 86.34], ["TopMetal1", 1076.52, 86.34], ["TopMetal1", 1136.52, 86.34], ["TopMetal1", 1196.52, 86.34], ["TopMetal1", 1256.52, 86.34], ["TopMetal1", 1316.52, 86.34], ["TopMetal1", 1376.52, 86.34], ["TopMetal1", 1436.52, 86.34], ["TopMetal1", 1496.52, 86.34], ["TopMetal1", 1556.52, 86.34], ["TopMetal1", 1616.52, 86.34], ["TopMetal1", 1676.52, 86.34], ["TopMetal1", 1736.52, 86.34], ["TopMetal1", 1796.52, 86.34], ["TopMetal1", 1856.52, 86.34], ["TopMetal1", 1916.52, 86.34], ["TopMetal1", 1976.52, 86.34], ["TopMetal1", 2036.52, 86.34], ["TopMetal1", 2096.52, 86.34], ["TopMetal1", 2156.52, 86.34], ["TopMetal1", 2216.52, 86.34], ["TopMetal1", 2276.52, 86.34], ["TopMetal1", 2336.52, 86.34], ["TopMetal1", 2396.52, 86.34], ["TopMetal1", 2456.52, 86.34], ["TopMetal1", 2516.52, 86.34],
    ["TopMetal1", 56.52, 236.34], ["TopMetal1", 116.52, 236.34], ["TopMetal1", 176.52, 236.34], ["TopMetal1", 236.52, 236.34], ["TopMetal1", 296.52, 236.34], ["TopMetal1", 356.52, 236.34], ["TopMetal1", 416.52, 236.34], ["TopMetal1", 476.52, 236.34], ["TopMetal1", 536.52, 236.34], ["TopMetal1", 596.52, 236.34], ["TopMetal1", 656.52, 236.34], ["TopMetal1", 716.52, 236.34], ["TopMetal1", 776.52, 236.34], ["TopMetal1", 836.52, 236.34], ["TopMetal1", 896.52, 236.34], ["TopMetal1", 956.52, 236.34], ["TopMetal1", 1016.52, 236.34], ["TopMetal1", 1076.52, 236.34], ["TopMetal1", 1136.52, 236.34], ["TopMetal1", 1196.52, 236.34], ["TopMetal1", 1256.52, 236.34], ["TopMetal1", 1316.52, 236.34], ["TopMetal1", 1376.52, 236.34], ["TopMetal1", 1436.52, 236.34], ["TopMetal1", 1496.52, 236.34], ["TopMetal1", 1556.52, 236.34], ["TopMetal1", 1616.52, 236.34], ["TopMetal1", 1676.52, 236.34], ["TopMetal1", 1736.52, 236.34], ["TopMetal1", 1796.52, 236.34], ["TopMetal1", 1856.52, 236.34], ["TopMetal1", 1916.52, 236.34], ["TopMetal1", 1976.52, 236.34], ["TopMetal1", 2036.52, 236.34], ["TopMetal1", 2096.52, 236.34], ["TopMetal1", 2156.52, 236.34], ["TopMetal1", 2216.52, 236.34], ["TopMetal1", 2276.52, 236.34], ["TopMetal1", 2336.52, 236.34], ["TopMetal1", 2396.52, 236.34], ["TopMetal1", 2456.52, 236.34], ["TopMetal1", 2516.52, 236.34],
    ["TopMetal1", 56.52, 386.34], ["TopMetal1", 116.52, 386.34], ["TopMetal1", 176.52, 386.34], ["TopMetal1", 236.52, 386.34], ["TopMetal1", 296.52, 386.34], ["TopMetal1", 356.52, 386.34], ["TopMetal1", 416.52, 386.34], ["TopMetal1", 476.52, 386.34], ["TopMetal1", 536.52, 386.34], ["TopMetal1", 596.52, 386.34], ["TopMetal1", 656.52, 386.34], ["TopMetal1", 716.52, 386.34], ["TopMetal1", 776.52, 386.34], ["TopMetal1", 836.52, 386.34], ["TopMetal1", 896.52, 386.34], ["TopMetal1", 956.52, 386.34], ["TopMetal1", 1016.52, 386.34], ["TopMetal1", 1076.52, 386.34], ["TopMetal1", 1136.52, 386.34], ["TopMetal1", 1196.52, 386.34], ["TopMetal1", 1256.52, 386.34], ["TopMetal1", 1316.52, 386.34], ["TopMetal1", 1376.52, 386.34], ["TopMetal1", 1436.52, 386.34], ["TopMetal1", 1496.52, 386.34], ["TopMetal1", 1556.52, 386.34], ["TopMetal1", 1616.52, 386.34], ["TopMetal1", 1676.52, 386.34], ["TopMetal1", 1736.52, 386.34], ["TopMetal1", 1796.52, 386.34], ["TopMetal1", 1856.52, 386.34], ["TopMetal1", 1916.52, 386.34], ["TopMetal1", 1976.52, 386.34], ["TopMetal1", 2036.52, 386.34], ["TopMetal1", 2096.52, 386.34], ["TopMetal1", 2156.52, 386.34], ["TopMetal1", 2216.52, 386.34], ["TopMetal1", 2276.52, 386.34], ["TopMetal1", 2336.52, 386.34], ["TopMetal1", 2396.52, 386.34], ["TopMetal1", 2456.52, 386.34], ["TopMetal1", 2516.52, 386.34],
    ["TopMetal1", 56.52, 536.34], ["TopMetal1", 116.52, 536.34], ["TopMetal1", 176.52, 536.34], ["TopMetal1", 236.52, 536.34], ["TopMetal1", 296.52, 536.34], ["TopMetal1", 356.52, 536.34], ["TopMetal1", 416.52, 536.34], ["TopMetal1", 476.52, 536.34], ["TopMetal1", 536.52, 536.34], ["TopMetal1", 596.52, 536.34], ["TopMetal1", 656.52, 536.34], ["TopMetal1", 716.52, 536.34], ["TopMetal1", 776.52, 536.34], ["TopMetal1", 836.52, 536.34], ["TopMetal1", 896.52, 536.34], ["TopMetal1", 956.52, 536.34], ["TopMetal1", 1016.52, 536.34], ["TopMetal1", 1076.52, 536.34], ["TopMetal1", 1136.52, 536.34], ["TopMetal1", 1196.52, 536.34], ["TopMetal1", 1256.52, 536.34], ["TopMetal1", 1316.52, 536.34], ["TopMetal1", 1376.52, 536.34], ["TopMetal1", 1436.52, 536.34], ["TopMetal1", 1496.52, 536.34], ["TopMetal1", 1556.52, 536.34], ["TopMetal1", 1616.52, 536.34], ["TopMetal1", 1676.52, 536.34], ["TopMetal1", 1736.52, 536.34], ["TopMetal1", 1796.52, 536.34], ["TopMetal1", 1856.52, 536.34], ["TopMetal1", 1916.52, 536.34], ["TopMetal1", 1976.52, 536.34], ["TopMetal1", 2036.52, 536.34], ["TopMetal1", 2096.52, 536.34], ["TopMetal1", 2156.52, 536.34], ["TopMetal1", 2216.52, 536.34], ["TopMetal1", 2276.52, 536.34], ["TopMetal1", 2336.52, 536.34], ["TopMetal1", 2396.52, 536.34], ["TopMetal1", 2456.52, 536.34], ["TopMetal1", 2516.52, 536.34],
    ["TopMetal1", 56.52, 686.34], ["TopMetal1", 116.52, 686.34], ["TopMetal1", 176.52, 686.34], ["TopMetal1", 236.52, 686.34], ["TopMetal1", 296.52, 686.34], ["TopMetal1", 356.52, 686.34], ["TopMetal1", 416.52, 686.34], ["TopMetal1", 476.52, 686.34], ["TopMetal1", 536.52, 686.34], ["TopMetal1", 596.52, 686.34], ["TopMetal1", 656.52, 686.34], ["TopMetal1", 716.52, 686.34], ["TopMetal1", 776.52, 686.34], ["TopMetal1", 836.52, 686.34], ["TopMetal1", 896.52, 686.34], ["TopMetal1", 956.52, 686.34], ["TopMetal1", 1016.52, 686.34], ["TopMetal1", 1076.52, 686.34], ["TopMetal1", 1136.52, 686.34], ["TopMetal1", 1196.52, 686.34], ["TopMetal1", 1256.52, 686.34], ["TopMetal1", 1316.52, 686.34], ["TopMetal1", 1376.52, 686.34], ["TopMetal1", 1436.52, 686.34], ["TopMetal1", 1496.52, 686.34], ["TopMetal1", 1556.52, 686.34], ["TopMetal1", 1616.52, 686.34], ["TopMetal1", 1676.52, 686.34], ["TopMetal1", 1736.52, 686.34], ["TopMetal1", 1796.52, 686.34], ["TopMetal1", 1856.52, 686.34], ["TopMetal1", 1916.52, 686.34], ["TopMetal1", 1976.52, 686.34], ["TopMetal1", 2036.52, 686.34], ["TopMetal1", 2096.52, 686.34], ["TopMetal1", 2156.52, 686.34], ["TopMetal1", 2216.52, 686.34], ["TopMetal1", 2276.52, 686.34], ["TopMetal1", 2336.52, 686.34], ["TopMetal1", 2396.52, 686.34], ["TopMetal1", 2456.52, 686.34], ["TopMetal1", 2516.52, 686.34],
    ["TopMetal1", 56.52, 836.34], ["TopMetal1", 116.52, 836.34], ["TopMetal1", 176.52, 836.34], ["TopMetal1", 236.52, 836.34], ["TopMetal1", 296.52, 836.34], ["TopMetal1", 356.52, 836.34], ["TopMetal1", 416.52, 836.34], ["TopMetal1", 476.52, 836.34], ["TopMetal1", 536.52, 836.34], ["TopMetal1", 596.52, 836.34], ["TopMetal1", 656.52, 836.34], ["TopMetal1", 716.52, 836.34], ["TopMetal1", 776.52, 836.34], ["TopMetal1", 836.52, 836.34], ["TopMetal1", 896.52, 836.34], ["TopMetal1", 956.52, 836.34], ["TopMetal1", 1016.52, 836.34], ["TopMetal1", 1076.52, 836.34], ["TopMetal1", 1136.52, 836.34], ["TopMetal1", 1196.52, 836.34], ["TopMetal1", 1256.52, 836.34], ["TopMetal1", 1316.52, 836.34], ["TopMetal1", 1376.52, 836.34], ["TopMetal1", 1436.52, 836.34], ["TopMetal1", 1496.52, 836.34], ["TopMetal1", 1556.52, 836.34], ["TopMetal1", 1616.52, 836.34], ["TopMetal1", 1676.52, 836.34], ["TopMetal1", 1736.52, 836.34], ["TopMetal1", 1796.52, 836.34], ["TopMetal1", 1856.52, 836.34], ["TopMetal1", 1916.52, 836.34], ["TopMetal1", 1976.52, 836.34], ["TopMetal1", 2036.52, 836.34], ["TopMetal1", 2096.52, 836.34], ["TopMetal1", 2156.52, 836.34], ["TopMetal1", 2216.52, 836.34], ["TopMetal1", 2276.52, 836.34], ["TopMetal1", 2336.52, 836.34], ["TopMetal1", 2396.52, 836.34], ["TopMetal1", 2456.52, 836.34], ["TopMetal1", 2516.52, 836.34],
    ["TopMetal1", 56.52, 986.34], ["TopMetal1", 116.52, 986.34], ["TopMetal1", 176.52, 986.34], ["TopMetal1", 236.52, 986.34], ["TopMetal1", 296.52, 986.34], ["TopMetal1", 356.52, 986.34], ["TopMetal1", 416.52, 986.34], ["TopMetal1", 476.52, 986.34], ["TopMetal1", 536.52, 986.34], ["TopMetal1", 596.52, 986.34], ["TopMetal1", 656.52, 986.34], ["TopMetal1", 716.52, 986.34], ["TopMetal1", 776.52, 986.34], ["TopMetal1", 836.52, 986.34], ["TopMetal1", 896.52, 986.34], ["TopMetal1", 956.52, 986.34], ["TopMetal1", 1016.52, 986.34], ["TopMetal1", 1076.52, 986.34], ["TopMetal1", 1136.52, 986.34], ["TopMetal1", 1196.52, 986.34], ["TopMetal1", 1256.52, 986.34], ["TopMetal1", 1316.52, 986.34], ["TopMetal1", 1376.52, 986.34], ["TopMetal1", 1436.52, 986.34], ["TopMetal1", 1496.52, 986.34], ["TopMetal1", 1556.52, 986.34], ["TopMetal1", 1616.52, 986.34], ["TopMetal1", 1676.52, 986.34], ["TopMetal1", 1736.52, 986.34], ["TopMetal1", 1796.52, 986.34], ["TopMetal1", 1856.52, 986.34], ["TopMetal1", 1916.52, 986.34], ["TopMetal1", 1976.52, 986.34], ["TopMetal1", 2036.52, 986.34], ["TopMetal1", 2096.52, 986.34], ["TopMetal1", 2156.52, 986.34], ["TopMetal1", 2216.52, 986.34], ["TopMetal1", 2276.52, 986.34], ["TopMetal1", 2336.52, 986.34], ["TopMetal1", 2396.52, 986.34], ["TopMetal1", 2456.52, 986.34], ["TopMetal1", 2516.52, 986.34],
    ["TopMetal1", 56.52, 1136.34], ["TopMetal1", 116.52, 1136.34], ["TopMetal1", 176.52, 1136.34], ["TopMetal1", 236.52, 1136.34], ["TopMetal1", 296.52, 1136.34], ["TopMetal1", 356.52, 1136.34], ["TopMetal1", 416.52, 1136.34], ["TopMetal1", 476.52, 1136.34], ["TopMetal1", 536.52, 1136.34], ["TopMetal1", 596.52, 1136.34], ["TopMetal1", 656.52, 1136.34], ["TopMetal1", 716.52, 1136.34], ["TopMetal1", 776.52, 1136.34], ["TopMetal1", 836.52, 1136.34], ["TopMetal1", 896.52, 1136.34], ["TopMetal1", 956.52, 1136.34], ["TopMetal1", 1016.52, 1136.34], ["TopMetal1", 1076.52, 1136.34], ["TopMetal1", 1136.52, 1136.34], ["TopMetal1", 1196.52, 1136.34], ["TopMetal1", 1256.52, 1136.34], ["TopMetal1", 1316.52, 1136.34], ["TopMetal1", 1376.52, 1136.34], ["TopMetal1", 1436.52, 1136.34], ["TopMetal1", 1496.52, 1136.34], ["TopMetal1", 1556.52, 1136.34], ["TopMetal1", 1616.52, 1136.34], ["TopMetal1", 1676.52, 1136.34], ["TopMetal1", 1736.52, 1136.34], ["TopMetal1", 1796.52, 1136.34], ["TopMetal1", 1856.52, 1136.34], ["TopMetal1", 1916.52, 1136.34], ["TopMetal1", 1976.52, 1136.34], ["TopMetal1", 2036.52, 1136.34], ["TopMetal1", 2096.52, 1136.34], ["TopMetal1", 2156.52, 1136.34], ["TopMetal1", 2216.52, 1136.34], ["TopMetal1", 2276.52, 1136.34], ["TopMetal1", 2336.52, 1136.34], ["TopMetal1", 2396.52, 1136.34], ["TopMetal1", 2456.52, 1136.34], ["TopMetal1", 2516.52, 1136.34],
]
sources.VSS = [
    ["TopMetal1", 26.52, 161.34], ["TopMetal1", 86.52, 161.34], ["TopMetal1", 146.52, 161.34], ["TopMetal1", 206.52, 161.34], ["TopMetal1", 266.52, 161.34], ["TopMetal1", 326.52, 161.34], ["TopMetal1", 386.52, 161.34], ["TopMetal1", 446.52, 161.34], ["TopMetal1", 506.52, 161.34], ["TopMetal1", 566.52, 161.34], ["TopMetal1", 626.52, 161.34], ["TopMetal1", 686.52, 161.34], ["TopMetal1", 746.52, 161.34], ["TopMetal1", 806.52, 161.34], ["TopMetal1", 866.52, 161.34], ["TopMetal1", 926.52, 161.34], ["TopMetal1", 986.52, 161.34], ["TopMetal1", 1046.52, 161.34], ["TopMetal1", 1106.52, 161.34], ["TopMetal1", 1166.52, 161.34], ["TopMetal1", 1226.52, 161.34], ["TopMetal1", 1286.52, 161.34], ["TopMetal1", 1346.52, 161.34], ["TopMetal1", 1406.52, 161.34], ["TopMetal1", 1466.52, 161.34], ["TopMetal1", 1526.52, 161.34], ["TopMetal1", 1586.52, 161.34], ["TopMetal1", 1646.52, 161.34], ["TopMetal1", 1706.52, 161.34], ["TopMetal1", 1766.52, 161.34], ["TopMetal1", 1826.52, 161.34], ["TopMetal1", 1886.52, 161.34], ["TopMetal1", 1946.52, 161.34], ["TopMetal1", 2006.52, 161.34], ["TopMetal1", 2066.52, 161.34], ["TopMetal1", 2126.52, 161.34], ["TopMetal1", 2186.52, 161.34], ["TopMetal1", 2246.52, 161.34], ["TopMetal1", 2306.52, 161.34], ["TopMetal1", 2366.52, 161.34], ["TopMetal1", 2426.52, 161.34], ["TopMetal1", 2486.52, 161.34],
    ["TopMetal1", 26.52, 311.34], ["TopMetal1", 86.52, 311.34], ["TopMetal1", 146.52, 311.34], ["TopMetal1", 206.52, 311.34], ["TopMetal1", 266.52, 311.34], ["TopMetal1", 326.52, 311.34], ["TopMetal1", 386.52, 311.34], ["TopMetal1", 446.52, 311.34], ["TopMetal1", 506.52, 311.34], ["TopMetal1", 566.52, 311.34], ["TopMetal1", 626.52, 311.34], ["TopMetal1", 686.52, 311.34], ["TopMetal1", 746.52, 311.34], ["TopMetal1", 806.52, 311.34], ["TopMetal1", 866.52, 311.34], ["TopMetal1", 926.52, 311.34], ["TopMetal1", 986.52, 311.34], ["TopMetal1", 1046.52, 311.34], ["TopMetal1", 1106.52, 311.34], ["TopMetal1", 1166.52, 311.34], ["TopMetal1", 1226.52, 311.34], ["TopMetal1", 1286.52, 311.34], ["TopMetal1", 1346.52, 311.34], ["TopMetal1", 1406.52, 311.34], ["TopMetal1", 1466.52, 311.34], ["TopMetal1", 1526.52, 311.34], ["TopMetal1", 1586.52, 311.34], ["TopMetal1", 1646.52, 311.34], ["TopMetal1", 1706.52, 311.34], ["TopMetal1", 1766.52, 311.34], ["TopMetal1", 1826.52, 311.34], ["TopMetal1", 1886.52, 311.34], ["TopMetal1", 1946.52, 311.34], ["TopMetal1", 2006.52, 311.34], ["TopMetal1", 2066.52, 311.34], ["TopMetal1", 2126.52, 311.34], ["TopMetal1", 2186.52, 311.34], ["TopMetal1", 2246.52, 311.34], ["TopMetal1", 2306.52, 311.34], ["TopMetal1", 2366.52, 311.34], ["TopMetal1", 2426.52, 311.34], ["TopMetal1", 2486.52, 311.34],
    ["TopMetal1", 26.52, 461.34], ["TopMetal1", 86.52, 461.34], ["TopMetal1", 146.52, 461.34], ["TopMetal1", 206.52, 461.34], ["TopMetal1", 266.52, 461.34], ["TopMetal1", 326.52, 461.34], ["TopMetal1", 386.52, 461.34], ["TopMetal1", 446.52, 461.34], ["TopMetal1", 506.52, 461.34], ["TopMetal1", 566.52, 461.34], ["TopMetal1", 626.52, 461.34], ["TopMetal1", 686.52, 461.34], ["TopMetal1", 746.52, 461.34], ["TopMetal1", 806.52, 461.34], ["TopMetal1", 866.52, 461.34], ["TopMetal1", 926.52, 461.34], ["TopMetal1", 986.52, 461.34], ["TopMetal1", 1046.52, 461.34], ["TopMetal1", 1106.52, 461.34], ["TopMetal1", 1166.52, 461.34], ["TopMetal1", 1226.52, 461.34], ["TopMetal1", 1286.52, 461.34], ["TopMetal1", 1346.52, 461.34], ["TopMetal1", 1406.52, 461.34], ["TopMetal1", 1466.52, 461.34], ["TopMetal1", 1526.52, 461.34], ["TopMetal1", 1586.52, 461.34], ["TopMetal1", 1646.52, 461.34], ["TopMetal1", 1706.52, 461.34], ["TopMetal1", 1766.52, 461.34], ["TopMetal1", 1826.52, 461.34], ["TopMetal1", 1886.52, 461.34], ["TopMetal1", 1946.52, 461.34], ["TopMetal1", 2006.52, 461.34], ["TopMetal1", 2066.52, 461.34], ["TopMetal1", 2126.52, 461.34], ["TopMetal1", 2186.52, 461.34], ["TopMetal1", 2246.52, 461.34], ["TopMetal1", 2306.52, 461.34], ["TopMetal1", 2366.52, 461.34], ["TopMetal1", 2426.52, 461.34], ["TopMetal1", 2486.52, 461.34],
    ["TopMetal1", 26.52, 611.34], ["TopMetal1", 86.52, 611.34], ["TopMetal1", 146.52, 611.34], ["TopMetal1", 206.52, 611.34], ["TopMetal1", 266.52, 611.34], ["TopMetal1", 326.52, 611.34], ["TopMetal1", 386.52, 611.34], ["TopMetal1", 446.52, 611.34], ["TopMetal1", 506.52, 611.34], ["TopMetal1", 566.52, 611.34], ["TopMetal1", 626.52, 611.34], ["TopMetal1", 686.52, 611.34], ["TopMetal1", 746.52, 611.34], ["TopMetal1", 806.52, 611.34], ["TopMetal1", 866.52, 611.34], ["TopMetal1", 926.52, 611.34], ["TopMetal1", 986.52, 611.34], ["TopMetal1", 1046.52, 611.34], ["TopMetal1", 1106.52, 611.34], ["TopMetal1", 1166.52, 611.34], ["TopMetal1", 1226.52, 611.34], ["TopMetal1", 1286.52, 611.34], ["TopMetal1", 1346.52, 611.34], ["TopMetal1", 1406.52, 611.34], ["TopMetal1", 1466.52, 611.34], ["TopMetal1", 1526.52, 611.34], ["TopMetal1", 1586.52, 611.34], ["TopMetal1", 1646.52, 611.34], ["TopMetal1", 1706.52, 611.34], ["TopMetal1", 1766.52, 611.34], ["TopMetal1", 1826.52, 611.34], ["TopMetal1", 1886.52, 611.34], ["TopMetal1", 1946.52, 611.34], ["TopMetal1", 2006.52, 611.34], ["TopMetal1", 2066.52, 611.34], ["TopMetal1", 2126.52, 611.34], ["TopMetal1", 2186.52, 611.34], ["TopMetal1", 2246.52, 611.34], ["TopMetal1", 2306.52, 611.34], ["TopMetal1", 2366.52, 611.34], ["TopMetal1", 2426.52, 611.34], ["TopMetal1", 2486.52, 611.34],
    ["TopMetal1", 26.52, 761.34], ["TopMetal1", 86.52, 761.34], ["TopMetal1", 146.52, 761.34], ["TopMetal1", 206.52, 761.34], ["TopMetal1", 266.52, 761.34], ["TopMetal1", 326.52, 761.34], ["TopMetal1", 386.52, 761.34], ["TopMetal1", 446.52, 761.34], ["TopMetal1", 506.52, 761.34], ["TopMetal1", 566.52, 761.34], ["TopMetal1", 626.52, 761.34], ["TopMetal1", 686.52, 761.34], ["TopMetal1", 746.52, 761.34], ["TopMetal1", 806.52, 761.34], ["TopMetal1", 866.52, 761.34], ["TopMetal1", 926.52, 761.34], ["TopMetal1", 986.52, 761.34], ["TopMetal1", 1046.52, 761.34], ["TopMetal1", 1106.52, 761.34], ["TopMetal1", 1166.52, 761.34], ["TopMetal1", 1226.52, 761.34], ["TopMetal1", 1286.52, 761.34], ["TopMetal1", 1346.52, 761.34], ["TopMetal1", 1406.52, 761.34], ["TopMetal1", 1466.52, 761.34], ["TopMetal1", 1526.52, 761.34], ["TopMetal1", 1586.52, 761.34], ["TopMetal1", 1646.52, 761.34], ["TopMetal1", 1706.52, 761.34], ["TopMetal1", 1766.52, 761.34], ["TopMetal1", 1826.52, 761.34], ["TopMetal1", 1886.52, 761.34], ["TopMetal1", 1946.52, 761.34], ["TopMetal1", 2006.52, 761.34], ["TopMetal1", 2066.52, 761.34], ["TopMetal1", 2126.52, 761.34], ["TopMetal1", 2186.52, 761.34], ["TopMetal1", 2246.52, 761.34], ["TopMetal1", 2306.52, 761.34], ["TopMetal1", 2366.52, 761.34], ["TopMetal1", 2426.52, 761.34], ["TopMetal1", 2486.52, 761.34],
    ["TopMetal1", 26.52, 911.34], ["TopMetal1", 86.52, 911.34], ["TopMetal1", 146.52, 911.34], ["TopMetal1", 206.52, 911.34], ["TopMetal1", 266.52, 911.34], ["TopMetal1", 326.52, 911.34], ["TopMetal1", 386.52, 911.34], ["TopMetal1", 446.52, 911.34], ["TopMetal1", 506.52, 911.34], ["TopMetal1", 566.52, 911.34], ["TopMetal1", 626.52, 911.34], ["TopMetal1", 686.52, 911.34], ["TopMetal1", 746.52, 911.34], ["TopMetal1", 806.52, 911.34], ["TopMetal1", 866.52, 911.34], ["TopMetal1", 926.52, 911.34], ["TopMetal1", 986.52, 911.34], ["TopMetal1", 1046.52, 911.34], ["TopMetal1", 1106.52, 911.34], ["TopMetal1", 1166.52, 911.34], ["TopMetal1", 1226.52, 911.34], ["TopMetal1", 1286.52, 911.34], ["TopMetal1", 1346.52, 911.34], ["TopMetal1", 1406.52, 911.34], ["TopMetal1", 1466.52, 911.34], ["TopMetal1", 1526.52, 911.34], ["TopMetal1", 1586.52, 911.34], ["TopMetal1", 1646.52, 911.34], ["TopMetal1", 1706.52, 911.34], ["TopMetal1", 1766.52, 911.34], ["TopMetal1", 1826.52, 911.34], ["TopMetal1", 1886.52, 911.34], ["TopMetal1", 1946.52, 911.34], ["TopMetal1", 2006.52, 911.34], ["TopMetal1", 2066.52, 911.34], ["TopMetal1", 2126.52, 911.34], ["TopMetal1", 2186.52, 911.34], ["TopMetal1", 2246.52, 911.34], ["TopMetal1", 2306.52, 911.34], ["TopMetal1", 2366.52, 911.34], ["TopMetal1", 2426.52, 911.34], ["TopMetal1", 2486.52, 911.34],
    ["TopMetal1", 26.52, 1061.34], ["TopMetal1", 86.52, 1061.34], ["TopMetal1", 146.52, 1061.34], ["TopMetal1", 206.52, 1061.34], ["TopMetal1", 266.52, 1061.34], ["TopMetal1", 326.52, 1061.34], ["TopMetal1", 386.52, 1061.34], ["TopMetal1", 446.52, 1061.34], ["TopMetal1", 506.52, 1061.34], ["TopMetal1", 566.52, 1061.34], ["TopMetal1", 626.52, 1061.34], ["TopMetal1", 686.52, 1061.34], ["TopMetal1", 746.52, 1061.34], ["TopMetal1", 806.52, 1061.34], ["TopMetal1", 866.52, 1061.34], ["TopMetal1", 926.52, 1061.34], ["TopMetal1", 986.52, 1061.34], ["TopMetal1", 1046.52, 1061.34], ["TopMetal1", 1106.52, 1061.34], ["TopMetal1", 1166.52, 1061.34], ["TopMetal1", 1226.52, 1061.34], ["TopMetal1", 1286.52, 1061.34], ["TopMetal1", 1346.52, 1061.34], ["TopMetal1", 1406.52, 1061.34], ["TopMetal1", 1466.52, 1061.34], ["TopMetal1", 1526.52, 1061.34], ["TopMetal1", 1586.52, 1061.34], ["TopMetal1", 1646.52, 1061.34], ["TopMetal1", 1706.52, 1061.34], ["TopMetal1", 1766.52, 1061.34], ["TopMetal1", 1826.52, 1061.34], ["TopMetal1", 1886.52, 1061.34], ["TopMetal1", 1946.52, 1061.34], ["TopMetal1", 2006.52, 1061.34], ["TopMetal1", 2066.52, 1061.34], ["TopMetal1", 2126.52, 1061.34], ["TopMetal1", 2186.52, 1061.34], ["TopMetal1", 2246.52, 1061.34], ["TopMetal1", 2306.52, 1061.34], ["TopMetal1", 2366.52, 1061.34], ["TopMetal1", 2426.52, 1061.34], ["TopMetal1", 2486.52, 1061.34],
    ["TopMetal1", 26.52, 1211.34], ["TopMetal1", 86.52, 1211.34], ["TopMetal1", 146.52, 1211.34], ["TopMetal1", 206.52, 1211.34], ["TopMetal1", 266.52, 1211.34], ["TopMetal1", 326.52, 1211.34], ["TopMetal1", 386.52, 1211.34], ["TopMetal1", 446.52, 1211.34], ["TopMetal1", 506.52, 1211.34], ["TopMetal1", 566.52, 1211.34], ["TopMetal1", 626.52, 1211.34], ["TopMetal1", 686.52, 1211.34], ["TopMetal1", 746.52, 1211.34], ["TopMetal1", 806.52, 1211.34], ["TopMetal1", 866.52, 1211.34], ["TopMetal1", 926.52, 1211.34], ["TopMetal1", 986.52, 1211.34], ["TopMetal1", 1046.52, 1211.34], ["TopMetal1", 1106.52, 1211.34], ["TopMetal1", 1166.52, 1211.34], ["TopMetal1", 1226.52, 1211.34], ["TopMetal1", 1286.52, 1211.34], ["TopMetal1", 1346.52, 1211.34], ["TopMetal1", 1406.52, 1211.34], ["TopMetal1", 1466.52, 1211.34], ["TopMetal1", 1526.52, 1211.34], ["TopMetal1", 1586.52, 1211.34], ["TopMetal1", 1646.52, 1211.34], ["TopMetal1", 1706.52, 1211.34], ["TopMetal1", 1766.52, 1211.34], ["TopMetal1", 1826.52, 1211.34], ["TopMetal1", 1886.52, 1211.34], ["TopMetal1", 1946.52, 1211.34], ["TopMetal1", 2006.52, 1211.34], ["TopMetal1", 2066.52, 1211.34], ["TopMetal1", 2126.52, 1211.34], ["TopMetal1", 2186.52, 1211.34], ["TopMetal1", 2246.52, 1211.34], ["TopMetal1", 2306.52, 1211.34], ["TopMetal1", 2366.52, 1211.34], ["TopMetal1", 2426.52, 1211.34], ["TopMetal1", 2486.52, 1211.34],
]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "link*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "fpga_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "sg13g2_buf_4"
load_ff = 20
