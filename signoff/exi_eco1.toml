# the long-walk count as an ECO on release 2.0 (make signoff builds both)
include = ["signoff/exi.limits.toml", "flow/power_sources.toml"]
design = "build/eco/long_walks/src/design.json"

[files]
synth = "build/eco/long_walks/synth/exi_top.v"
def = "build/exi/flow/results/asap7/exi/eco1/6_final.def"
gds = "build/exi/flow/results/asap7/exi/eco1/6_final.gds"

[frozen]
start = "build/exi/flow/results/asap7/exi/base/6_final.def"
keep = ["outline", "pins", "pin_order", "ports", "placement"]
layers = ["M8", "M9", "V8"]
reason = "the long-walk count is an ECO on release 2.0's routed database: outline, pins, ports and every placed cell stay, and so does the M8/M9 grid; the cells under except are the gates of read_hold's old input cones (the read mux before LONG_WALKS), which the ECO removes once the new cones drive read_hold and nothing else reads them (the ECO stage's removed.txt, checked against this list by scripts/eco_except.py)"
except = [
  "rebuffer10862",
  "rebuffer13573",
  "rebuffer5410",
  "rebuffer5411",
  "rebuffer6827",
  "rebuffer6828",
  "rebuffer9994",
  "rebuffer9996",
  "u_regs._0996_",
  "u_regs._0999_",
  "u_regs._1003_",
  "u_regs._1005_",
  "u_regs._1007_",
  "u_regs._1008_",
  "u_regs._1009_",
  "u_regs._1010_",
  "u_regs._1011_",
  "u_regs._1012_",
  "u_regs._1013_",
  "u_regs._1014_",
  "u_regs._1015_",
  "u_regs._1016_",
  "u_regs._1017_",
  "u_regs._1018_",
  "u_regs._1019_",
  "u_regs._1020_",
  "u_regs._1174_",
  "u_regs._1228_",
  "u_regs._1229_",
  "u_regs._1258_",
  "u_regs._1259_",
  "u_regs._1260_",
  "u_regs._1261_",
  "u_regs._1262_",
  "u_regs._1263_",
  "u_regs._1264_",
  "u_regs._1265_",
  "u_regs._1266_",
  "u_regs._1267_",
  "u_regs._1268_",
  "u_regs._1269_",
  "u_regs._1270_",
  "u_regs._1271_",
  "u_regs._1272_",
  "u_regs._1273_",
  "u_regs._1274_",
  "u_regs._1275_",
  "u_regs._1276_",
  "u_regs._1277_",
  "u_regs._1278_",
  "u_regs._1279_",
  "u_regs._1280_",
  "u_regs._1281_",
  "u_regs._1282_",
  "u_regs._1283_",
  "u_regs._1284_",
  "u_regs._1285_",
  "u_regs._1286_",
  "u_regs._1287_",
  "u_regs._1288_",
  "u_regs._1289_",
  "u_regs._1290_",
  "u_regs._1291_",
  "u_regs._1292_",
  "u_regs._1293_",
  "u_regs._1294_",
  "u_regs._1295_",
  "u_regs._1296_",
  "u_regs._1297_",
  "u_regs._1298_",
  "u_regs._1324_",
  "u_regs._1325_",
  "u_regs._1408_",
  "u_regs._1409_",
  "u_regs._1410_",
  "u_regs._1411_",
  "u_regs._1412_",
  "u_regs._1413_",
  "u_regs._1414_",
  "u_regs._1415_",
  "u_regs._1416_",
  "u_regs._1417_",
  "u_regs._1418_",
  "u_regs._1419_",
  "u_regs._1420_",
  "u_regs._1421_",
  "u_regs._1422_",
  "u_regs._1423_",
  "u_regs._1433_",
  "u_regs._1434_",
  "u_regs._1435_",
  "u_regs._1446_",
  "u_regs._1447_",
  "u_regs._1448_",
  "u_regs._1452_",
  "u_regs._1453_",
  "u_regs._1454_",
  "u_regs._1455_",
  "u_regs._1456_",
  "u_regs._1457_",
  "u_regs._1458_",
  "u_regs._1459_",
  "u_regs._1460_",
  "u_regs._1461_",
  "u_regs._1462_",
  "u_regs._1463_",
  "u_regs._1464_",
  "u_regs._1465_",
  "u_regs._1466_",
  "u_regs._1467_",
  "u_regs._1468_",
  "u_regs._1469_",
  "u_regs._1470_",
  "u_regs._1471_",
  "u_regs._1472_",
  "u_regs._1473_",
  "u_regs._1474_",
  "u_regs._1475_",
  "u_regs._1476_",
  "u_regs._1477_",
  "u_regs._1478_",
  "u_regs._1479_",
  "u_regs._1480_",
  "u_regs._1481_",
  "u_regs._1482_",
  "u_regs._1483_",
  "u_regs._1484_",
  "u_regs._1485_",
  "u_regs._1486_",
  "u_regs._1487_",
  "u_regs._1488_",
  "u_regs._1489_",
  "u_regs._1490_",
  "u_regs._1491_",
  "u_regs._1492_",
  "u_regs._1493_",
  "u_regs._1494_",
  "u_regs._1495_",
  "u_regs._1529_",
  "u_regs._1530_",
  "u_regs._1531_",
  "u_regs._1532_",
  "u_regs._1533_",
  "u_regs._1534_",
  "u_regs._1535_",
  "u_regs._1536_",
  "u_regs._1537_",
  "u_regs._1569_",
  "u_regs._1570_",
  "u_regs._1571_",
  "u_regs._1572_",
  "u_regs._1573_",
  "u_regs._1574_",
  "u_regs._1575_",
  "u_regs._1576_",
  "u_regs._1577_",
  "u_regs._1578_",
  "u_regs._1579_",
  "u_regs._1587_",
  "u_regs._1588_",
  "u_regs._1700_",
  "u_regs._1701_",
  "u_regs._1748_",
]

# the ECO's own targets: no start cell moves, and the cells added are at most twice the patch's
# synthesized cones (392 cells: 359 gates and 33 flops, runs/eco_long_walks.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 784

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/exi_fault_pkg.sv", "models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/exi_fault_pkg.sv", "models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/exi_fault_pkg.sv", "models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/exi_fault_pkg.sv", "models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
reason = "each reset pin is synchronized by two flops in its own domain and then used synchronously"

[[crossing]]
scheme = "static"
from = ["bist_mode"]
reason = "bist_mode changes only while core_rst_n is low, and the core reset with the initialization sweep follows every change"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_level", "u_regs.acknowledge_level"]
reason = "the four-phase request and acknowledge of the register port, each synchronized by two flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_addr", "u_regs.hold_write", "u_regs.hold_wdata", "u_regs.read_hold"]
reason = "address, write data and read data are held from before the request or acknowledge rises until the other side has taken them"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "one DLLx1 lockup latch in each scan chain, between the last core_clk flop and the reg_clk flops that end the chain, so that shift crosses the clocks on the opposite phase"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "scan_mode is the tester's mode pin: the constraints' case analysis reads it to pick the shift mode, while scan_en alone switches the scan flops and the clock gates' test enables"
