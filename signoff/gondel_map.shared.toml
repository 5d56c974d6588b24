# settings of the top shared by the base, its revision 2 and speed grade 1100
related_clocks = [["clk", "axi_clk"]]
# The SRAMs' views without power (written by the technology set-up), so that the power given
# under [power] stands for each SRAM alone.
[[macro]]
name = "fakeram7_256x32"
lib = "build/tech/lib/fakeram7_256x32.no_power.lib"

[[macro]]
name = "fakeram_256x64"
lib = "build/tech/lib/fakeram_256x64.no_power.lib"

# bump feed points on the M9 straps, as the top's floorplan places them
[power]
sources.VDD = [["M9", 16.264, 16.205], ["M9", 16.264, 20.205], ["M9", 16.264, 24.205], ["M9", 16.264, 28.205], ["M9", 24.264, 16.205], ["M9", 24.264, 20.205], ["M9", 24.264, 24.205], ["M9", 24.264, 28.205], ["M9", 16.264, 56.205], ["M9", 16.264, 60.205], ["M9", 16.264, 64.205], ["M9", 16.264, 68.205], ["M9", 24.264, 56.205], ["M9", 24.264, 60.205], ["M9", 24.264, 64.205], ["M9", 24.264, 68.205], ["M9", 16.264, 96.205], ["M9", 16.264, 100.205], ["M9", 16.264, 104.205], ["M9", 16.264, 108.205], ["M9", 24.264, 96.205], ["M9", 24.264, 100.205], ["M9", 24.264, 104.205], ["M9", 24.264, 108.205], ["M9", 16.264, 136.205], ["M9", 16.264, 140.205], ["M9", 16.264, 144.205], ["M9", 16.264, 148.205], ["M9", 24.264, 136.205], ["M9", 24.264, 140.205], ["M9", 24.264, 144.205], ["M9", 24.264, 148.205], ["M9", 16.264, 176.205], ["M9", 16.264, 180.205], ["M9", 16.264, 184.205], ["M9", 16.264, 188.205], ["M9", 24.264, 176.205], ["M9", 24.264, 180.205], ["M9", 24.264, 184.205], ["M9", 24.264, 188.205], ["M9", 16.264, 216.205], ["M9", 16.264, 220.205], ["M9", 16.264, 224.205], ["M9", 16.264, 228.205], ["M9", 24.264, 216.205], ["M9", 24.264, 220.205], ["M9", 24.264, 224.205], ["M9", 24.264, 228.205], ["M9", 16.264, 256.205], ["M9", 16.264, 260.205], ["M9", 16.264, 264.205], ["M9", 16.264, 268.205], ["M9", 24.264, 256.205], ["M9", 24.264, 260.205], ["M9", 24.264, 264.205], ["M9", 24.264, 268.205], ["M9", 16.264, 296.205], ["M9", 16.264, 300.205], ["M9", 16.264, 304.205], ["M9", 16.264, 308.205], ["M9", 24.264, 296.205], ["M9", 24.264, 300.205], ["M9", 24.264, 304.205], ["M9", 24.264, 308.205], ["M9", 16.264, 336.205], ["M9", 16.264, 340.205], ["M9", 16.264, 344.205], ["M9", 16.264, 348.205], ["M9", 24.264, 336.205], ["M9", 24.264, 340.205], ["M9", 24.264, 344.205], ["M9", 24.264, 348.205], ["M9", 16.264, 376.205], ["M9", 16.264, 380.205], ["M9", 16.264, 384.205], ["M9", 16.264, 388.205], ["M9", 24.264, 376.205], ["M9", 24.264, 380.205], ["M9", 24.264, 384.205], ["M9", 24.264, 388.205], ["M9", 56.264, 16.205], ["M9", 56.264, 20.205], ["M9", 56.264, 24.205], ["M9", 56.264, 28.205], ["M9", 64.264, 16.205], ["M9", 64.264, 20.205], ["M9", 64.264, 24.205], ["M9", 64.264, 28.205], ["M9", 56.264, 56.205], ["M9", 56.264, 60.205], ["M9", 56.264, 64.205], ["M9", 56.264, 68.205], ["M9", 64.264, 56.205], ["M9", 64.264, 60.205], ["M9", 64.264, 64.205], ["M9", 64.264, 68.205], ["M9", 56.264, 96.205], ["M9", 56.264, 100.205], ["M9", 56.264, 104.205], ["M9", 56.264, 108.205], ["M9", 64.264, 96.205], ["M9", 64.264, 100.205], ["M9", 64.264, 104.205], ["M9", 64.264, 108.205], ["M9", 56.264, 136.205], ["M9", 56.264, 140.205], ["M9", 56.264, 144.205], ["M9", 56.264, 148.205], ["M9", 64.264, 136.205], ["M9", 64.264, 140.205], ["M9", 64.264, 144.205], ["M9", 64.264, 148.205], ["M9", 56.264, 176.205], ["M9", 56.264, 180.205], ["M9", 56.264, 184.205], ["M9", 56.264, 188.205], ["M9", 64.264, 176.205], ["M9", 64.264, 180.205], ["M9", 64.264, 184.205], ["M9", 64.264, 188.205], ["M9", 56.264, 216.205], ["M9", 56.264, 220.205], ["M9", 56.264, 224.205], ["M9", 56.264, 228.205], ["M9", 64.264, 216.205], ["M9", 64.264, 220.205], ["M9", 64.264, 224.205], ["M9", 64.264, 228.205], ["M9", 56.264, 256.205], ["M9", 56.264, 260.205], ["M9", 56.264, 264.205], ["M9", 56.264, 268.205], ["M9", 64.264, 256.205], ["M9", 64.264, 260.205], ["M9", 64.264, 264.205], ["M9", 64.264, 268.205], ["M9", 56.264, 296.205], ["M9", 56.264, 300.205], ["M9", 56.264, 304.205], ["M9", 56.264, 308.205], ["M9", 64.264, 296.205], ["M9", 64.264, 300.205], ["M9", 64.264, 304.205], ["M9", 64.264, 308.205], ["M9", 56.264, 336.205], ["M9", 56.264, 340.205], ["M9", 56.264, 344.205], ["M9", 56.264, 348.205], ["M9", 64.264, 336.205], ["M9", 64.264, 340.205], ["M9", 64.264, 344.205], ["M9", 64.264, 348.205], ["M9", 56.264, 376.205], ["M9", 56.264, 380.205], ["M9", 56.264, 384.205], ["M9", 56.264, 388.205], ["M9", 64.264, 376.205], ["M9", 64.264, 380.205], ["M9", 64.264, 384.205], ["M9", 64.264, 388.205], ["M9", 96.264, 16.205], ["M9", 96.264, 20.205], ["M9", 96.264, 24.205], ["M9", 96.264, 28.205], ["M9", 104.264, 16.205], ["M9", 104.264, 20.205], ["M9", 104.264, 24.205], ["M9", 104.264, 28.205], ["M9", 96.264, 56.205], ["M9", 96.264, 60.205], ["M9", 96.264, 64.205], ["M9", 96.264, 68.205], ["M9", 104.264, 56.205], ["M9", 104.264, 60.205], ["M9", 104.264, 64.205], ["M9", 104.264, 68.205], ["M9", 96.264, 96.205], ["M9", 96.264, 100.205], ["M9", 96.264, 104.205], ["M9", 96.264, 108.205], ["M9", 104.264, 96.205], ["M9", 104.264, 100.205], ["M9", 104.264, 104.205], ["M9", 104.264, 108.205], ["M9", 96.264, 136.205], ["M9", 96.264, 140.205], ["M9", 96.264, 144.205], ["M9", 96.264, 148.205], ["M9", 104.264, 136.205], ["M9", 104.264, 140.205], ["M9", 104.264, 144.205], ["M9", 104.264, 148.205], ["M9", 96.264, 176.205], ["M9", 96.264, 180.205], ["M9", 96.264, 184.205], ["M9", 96.264, 188.205], ["M9", 104.264, 176.205], ["M9", 104.264, 180.205], ["M9", 104.264, 184.205], ["M9", 104.264, 188.205], ["M9", 96.264, 216.205], ["M9", 96.264, 220.205], ["M9", 96.264, 224.205], ["M9", 96.264, 228.205], ["M9", 104.264, 216.205], ["M9", 104.264, 220.205], ["M9", 104.264, 224.205], ["M9", 104.264, 228.205], ["M9", 96.264, 256.205], ["M9", 96.264, 260.205], ["M9", 96.264, 264.205], ["M9", 96.264, 268.205], ["M9", 104.264, 256.205], ["M9", 104.264, 260.205], ["M9", 104.264, 264.205], ["M9", 104.264, 268.205], ["M9", 96.264, 296.205], ["M9", 96.264, 300.205], ["M9", 96.264, 304.205], ["M9", 96.264, 308.205], ["M9", 104.264, 296.205], ["M9", 104.264, 300.205], ["M9", 104.264, 304.205], ["M9", 104.264, 308.205], ["M9", 96.264, 336.205], ["M9", 96.264, 340.205], ["M9", 96.264, 344.205], ["M9", 96.264, 348.205], ["M9", 104.264, 336.205], ["M9", 104.264, 340.205], ["M9", 104.264, 344.205], ["M9", 104.264, 348.205], ["M9", 96.264, 376.205], ["M9", 96.264, 380.205], ["M9", 96.264, 384.205], ["M9", 96.264, 388.205], ["M9", 104.264, 376.205], ["M9", 104.264, 380.205], ["M9", 104.264, 384.205], ["M9", 104.264, 388.205]]
sources.VSS = [["M9", 20.264, 36.205], ["M9", 20.264, 40.205], ["M9", 20.264, 44.205], ["M9", 20.264, 48.205], ["M9", 28.264, 36.205], ["M9", 28.264, 40.205], ["M9", 28.264, 44.205], ["M9", 28.264, 48.205], ["M9", 20.264, 76.205], ["M9", 20.264, 80.205], ["M9", 20.264, 84.205], ["M9", 20.264, 88.205], ["M9", 28.264, 76.205], ["M9", 28.264, 80.205], ["M9", 28.264, 84.205], ["M9", 28.264, 88.205], ["M9", 20.264, 116.205], ["M9", 20.264, 120.205], ["M9", 20.264, 124.205], ["M9", 20.264, 128.205], ["M9", 28.264, 116.205], ["M9", 28.264, 120.205], ["M9", 28.264, 124.205], ["M9", 28.264, 128.205], ["M9", 20.264, 156.205], ["M9", 20.264, 160.205], ["M9", 20.264, 164.205], ["M9", 20.264, 168.205], ["M9", 28.264, 156.205], ["M9", 28.264, 160.205], ["M9", 28.264, 164.205], ["M9", 28.264, 168.205], ["M9", 20.264, 196.205], ["M9", 20.264, 200.205], ["M9", 20.264, 204.205], ["M9", 20.264, 208.205], ["M9", 28.264, 196.205], ["M9", 28.264, 200.205], ["M9", 28.264, 204.205], ["M9", 28.264, 208.205], ["M9", 20.264, 236.205], ["M9", 20.264, 240.205], ["M9", 20.264, 244.205], ["M9", 20.264, 248.205], ["M9", 28.264, 236.205], ["M9", 28.264, 240.205], ["M9", 28.264, 244.205], ["M9", 28.264, 248.205], ["M9", 20.264, 276.205], ["M9", 20.264, 280.205], ["M9", 20.264, 284.205], ["M9", 20.264, 288.205], ["M9", 28.264, 276.205], ["M9", 28.264, 280.205], ["M9", 28.264, 284.205], ["M9", 28.264, 288.205], ["M9", 20.264, 316.205], ["M9", 20.264, 320.205], ["M9", 20.264, 324.205], ["M9", 20.264, 328.205], ["M9", 28.264, 316.205], ["M9", 28.264, 320.205], ["M9", 28.264, 324.205], ["M9", 28.264, 328.205], ["M9", 20.264, 356.205], ["M9", 20.264, 360.205], ["M9", 20.264, 364.205], ["M9", 20.264, 368.205], ["M9", 28.264, 356.205], ["M9", 28.264, 360.205], ["M9", 28.264, 364.205], ["M9", 28.264, 368.205], ["M9", 20.264, 396.205], ["M9", 20.264, 400.205], ["M9", 20.264, 404.205], ["M9", 20.264, 408.205], ["M9", 28.264, 396.205], ["M9", 28.264, 400.205], ["M9", 28.264, 404.205], ["M9", 28.264, 408.205], ["M9", 60.264, 36.205], ["M9", 60.264, 40.205], ["M9", 60.264, 44.205], ["M9", 60.264, 48.205], ["M9", 68.264, 36.205], ["M9", 68.264, 40.205], ["M9", 68.264, 44.205], ["M9", 68.264, 48.205], ["M9", 60.264, 76.205], ["M9", 60.264, 80.205], ["M9", 60.264, 84.205], ["M9", 60.264, 88.205], ["M9", 68.264, 76.205], ["M9", 68.264, 80.205], ["M9", 68.264, 84.205], ["M9", 68.264, 88.205], ["M9", 60.264, 116.205], ["M9", 60.264, 120.205], ["M9", 60.264, 124.205], ["M9", 60.264, 128.205], ["M9", 68.264, 116.205], ["M9", 68.264, 120.205], ["M9", 68.264, 124.205], ["M9", 68.264, 128.205], ["M9", 60.264, 156.205], ["M9", 60.264, 160.205], ["M9", 60.264, 164.205], ["M9", 60.264, 168.205], ["M9", 68.264, 156.205], ["M9", 68.264, 160.205], ["M9", 68.264, 164.205], ["M9", 68.264, 168.205], ["M9", 60.264, 196.205], ["M9", 60.264, 200.205], ["M9", 60.264, 204.205], ["M9", 60.264, 208.205], ["M9", 68.264, 196.205], ["M9", 68.264, 200.205], ["M9", 68.264, 204.205], ["M9", 68.264, 208.205], ["M9", 60.264, 236.205], ["M9", 60.264, 240.205], ["M9", 60.264, 244.205], ["M9", 60.264, 248.205], ["M9", 68.264, 236.205], ["M9", 68.264, 240.205], ["M9", 68.264, 244.205], ["M9", 68.264, 248.205], ["M9", 60.264, 276.205], ["M9", 60.264, 280.205], ["M9", 60.264, 284.205], ["M9", 60.264, 288.205], ["M9", 68.264, 276.205], ["M9", 68.264, 280.205], ["M9", 68.264, 284.205], ["M9", 68.264, 288.205], ["M9", 60.264, 316.205], ["M9", 60.264, 320.205], ["M9", 60.264, 324.205], ["M9", 60.264, 328.205], ["M9", 68.264, 316.205], ["M9", 68.264, 320.205], ["M9", 68.264, 324.205], ["M9", 68.264, 328.205], ["M9", 60.264, 356.205], ["M9", 60.264, 360.205], ["M9", 60.264, 364.205], ["M9", 60.264, 368.205], ["M9", 68.264, 356.205], ["M9", 68.264, 360.205], ["M9", 68.264, 364.205], ["M9", 68.264, 368.205], ["M9", 60.264, 396.205], ["M9", 60.264, 400.205], ["M9", 60.264, 404.205], ["M9", 60.264, 408.205], ["M9", 68.264, 396.205], ["M9", 68.264, 400.205], ["M9", 68.264, 404.205], ["M9", 68.264, 408.205], ["M9", 100.264, 36.205], ["M9", 100.264, 40.205], ["M9", 100.264, 44.205], ["M9", 100.264, 48.205], ["M9", 108.264, 36.205], ["M9", 108.264, 40.205], ["M9", 108.264, 44.205], ["M9", 108.264, 48.205], ["M9", 100.264, 76.205], ["M9", 100.264, 80.205], ["M9", 100.264, 84.205], ["M9", 100.264, 88.205], ["M9", 108.264, 76.205], ["M9", 108.264, 80.205], ["M9", 108.264, 84.205], ["M9", 108.264, 88.205], ["M9", 100.264, 116.205], ["M9", 100.264, 120.205], ["M9", 100.264, 124.205], ["M9", 100.264, 128.205], ["M9", 108.264, 116.205], ["M9", 108.264, 120.205], ["M9", 108.264, 124.205], ["M9", 108.264, 128.205], ["M9", 100.264, 156.205], ["M9", 100.264, 160.205], ["M9", 100.264, 164.205], ["M9", 100.264, 168.205], ["M9", 108.264, 156.205], ["M9", 108.264, 160.205], ["M9", 108.264, 164.205], ["M9", 108.264, 168.205], ["M9", 100.264, 196.205], ["M9", 100.264, 200.205], ["M9", 100.264, 204.205], ["M9", 100.264, 208.205], ["M9", 108.264, 196.205], ["M9", 108.264, 200.205], ["M9", 108.264, 204.205], ["M9", 108.264, 208.205], ["M9", 100.264, 236.205], ["M9", 100.264, 240.205], ["M9", 100.264, 244.205], ["M9", 100.264, 248.205], ["M9", 108.264, 236.205], ["M9", 108.264, 240.205], ["M9", 108.264, 244.205], ["M9", 108.264, 248.205], ["M9", 100.264, 276.205], ["M9", 100.264, 280.205], ["M9", 100.264, 284.205], ["M9", 100.264, 288.205], ["M9", 108.264, 276.205], ["M9", 108.264, 280.205], ["M9", 108.264, 284.205], ["M9", 108.264, 288.205], ["M9", 100.264, 316.205], ["M9", 100.264, 320.205], ["M9", 100.264, 324.205], ["M9", 100.264, 328.205], ["M9", 108.264, 316.205], ["M9", 108.264, 320.205], ["M9", 108.264, 324.205], ["M9", 108.264, 328.205], ["M9", 100.264, 356.205], ["M9", 100.264, 360.205], ["M9", 100.264, 364.205], ["M9", 100.264, 368.205], ["M9", 108.264, 356.205], ["M9", 108.264, 360.205], ["M9", 108.264, 364.205], ["M9", 108.264, 368.205], ["M9", 100.264, 396.205], ["M9", 100.264, 400.205], ["M9", 100.264, 404.205], ["M9", 100.264, 408.205], ["M9", 108.264, 396.205], ["M9", 108.264, 400.205], ["M9", 108.264, 404.205], ["M9", 108.264, 408.205]]
# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n", "mon_rst_n"]
to = ["u_core_reset.u_sync.stage", "u_core_reset_mon.u_sync.stage", "u_axi_reset.u_sync.stage",
      "u_mon_reset.u_sync.stage", "u_mon_reset_core.u_sync.stage"]
modes = ["func"]
stages = 3
reason = "each reset pin is asynchronous and is asserted and released through a three-stage synchronizer in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_sample_fifo.write_gray", "u_sample_fifo.read_gray", "u_sample_fifo.drop_gray"]
reason = "the sample FIFO pointers and its drop counter cross between mon_clk and clk in Gray code, one bit changing at a time"

[[crossing]]
scheme = "qualified"
from = ["u_sample_fifo.entry"]
to = ["u_sample_fifo.read_data"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it is held until the slot is freed"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the reset synchronizers pass the reset pins directly, which the tester holds inactive while the chains shift"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "in functional mode scan_en is held at 0 and reaches every scan flop's SE and each partition's scan_en pin through buffers alone, so no flop captures the scan data; the constraints declare the setup check from scan_in false in this mode for that reason (doc/plan.rst, Scan data in functional mode) and keep its hold check, and shift mode times the chains on clk"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "AXI4-Lite protection bits are ignored, as the specification states"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are OKAY (0) or SLVERR (2) only, as the specification states, so bit 0 of each is always 0"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement, and the top's scan_out bits are 0 in the RTL"
