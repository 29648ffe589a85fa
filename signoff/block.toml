# what both speed grades and their ECOs share: the memories' models, the scan ports and the IR
# analysis's feed points; each configuration names its own design, since included files cannot
# override one another and the packet ECO's is the patched copy

# design.json holds the twelve runs that a bench may have, so the run of the bias register's reset
# value and a run with one-cycle resets, on the same testbench, stand here
[[extra_bench]]
top = "shimla_me_tb"
files = ["tb/shimla_me_tb.sv"]
plusargs = ["+test=reset_bias", "+test=reset_ingress +reset_cycles=1"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in after the floorplan"

# IR analysis fed only where the SoC's M8 straps cross the M7 straps: an M8 pitch of 18 um for each
# rail at its worst offset, the first strap 18 um above the core's south edge; written by
# M8_PITCH=18 M8_OFFSET=19.06 M8_PAIR=0 scripts/ir_sources.tcl on the final layout
[power]
sources.VDD = [["M7", 4.104, 19.060], ["M7", 4.104, 37.060], ["M7", 4.104, 55.060], ["M7", 4.104, 73.060], ["M7", 9.504, 19.060], ["M7", 9.504, 37.060], ["M7", 9.504, 55.060], ["M7", 9.504, 73.060], ["M7", 14.904, 19.060], ["M7", 14.904, 37.060], ["M7", 14.904, 55.060], ["M7", 14.904, 73.060], ["M7", 20.304, 19.060], ["M7", 20.304, 37.060], ["M7", 20.304, 55.060], ["M7", 20.304, 73.060], ["M7", 25.704, 19.060], ["M7", 25.704, 37.060], ["M7", 25.704, 55.060], ["M7", 25.704, 73.060], ["M7", 31.104, 19.060], ["M7", 31.104, 37.060], ["M7", 31.104, 55.060], ["M7", 31.104, 73.060], ["M7", 36.504, 19.060], ["M7", 36.504, 37.060], ["M7", 36.504, 55.060], ["M7", 36.504, 73.060], ["M7", 41.904, 19.060], ["M7", 41.904, 37.060], ["M7", 41.904, 55.060], ["M7", 41.904, 73.060], ["M7", 47.304, 19.060], ["M7", 47.304, 37.060], ["M7", 47.304, 55.060], ["M7", 47.304, 73.060], ["M7", 52.704, 19.060], ["M7", 52.704, 37.060], ["M7", 52.704, 55.060], ["M7", 52.704, 73.060], ["M7", 58.104, 19.060], ["M7", 58.104, 37.060], ["M7", 58.104, 55.060], ["M7", 58.104, 73.060], ["M7", 63.504, 19.060], ["M7", 63.504, 37.060], ["M7", 63.504, 55.060], ["M7", 63.504, 73.060], ["M7", 68.904, 19.060], ["M7", 68.904, 37.060], ["M7", 68.904, 55.060], ["M7", 68.904, 73.060], ["M7", 74.304, 19.060], ["M7", 74.304, 37.060], ["M7", 74.304, 55.060], ["M7", 74.304, 73.060], ["M7", 79.704, 19.060], ["M7", 79.704, 37.060], ["M7", 79.704, 55.060], ["M7", 79.704, 73.060], ["M7", 85.104, 19.060], ["M7", 85.104, 37.060], ["M7", 85.104, 55.060], ["M7", 85.104, 73.060], ["M7", 90.504, 19.060], ["M7", 90.504, 37.060], ["M7", 90.504, 55.060], ["M7", 90.504, 73.060], ["M7", 95.904, 19.060], ["M7", 95.904, 37.060], ["M7", 95.904, 55.060], ["M7", 95.904, 73.060], ["M7", 101.304, 19.060], ["M7", 101.304, 37.060], ["M7", 101.304, 55.060], ["M7", 101.304, 73.060], ["M7", 106.704, 19.060], ["M7", 106.704, 37.060], ["M7", 106.704, 55.060], ["M7", 106.704, 73.060], ["M7", 112.104, 19.060], ["M7", 112.104, 37.060], ["M7", 112.104, 55.060], ["M7", 112.104, 73.060], ["M7", 117.504, 19.060], ["M7", 117.504, 37.060], ["M7", 117.504, 55.060], ["M7", 117.504, 73.060], ["M7", 122.904, 19.060], ["M7", 122.904, 37.060], ["M7", 122.904, 55.060], ["M7", 122.904, 73.060], ["M7", 128.304, 19.060], ["M7", 128.304, 37.060], ["M7", 128.304, 55.060], ["M7", 128.304, 73.060], ["M7", 133.704, 19.060], ["M7", 133.704, 37.060], ["M7", 133.704, 55.060], ["M7", 133.704, 73.060], ["M7", 139.104, 19.060], ["M7", 139.104, 37.060], ["M7", 139.104, 55.060], ["M7", 139.104, 73.060], ["M7", 144.504, 19.060], ["M7", 144.504, 37.060], ["M7", 144.504, 55.060], ["M7", 144.504, 73.060], ["M7", 149.904, 19.060], ["M7", 149.904, 37.060], ["M7", 149.904, 55.060], ["M7", 149.904, 73.060], ["M7", 155.304, 19.060], ["M7", 155.304, 37.060], ["M7", 155.304, 55.060], ["M7", 155.304, 73.060], ["M7", 160.704, 19.060], ["M7", 160.704, 37.060], ["M7", 160.704, 55.060], ["M7", 160.704, 73.060], ["M7", 166.104, 19.060], ["M7", 166.104, 37.060], ["M7", 166.104, 55.060], ["M7", 166.104, 73.060], ["M7", 171.504, 19.060], ["M7", 171.504, 37.060], ["M7", 171.504, 55.060], ["M7", 171.504, 73.060], ["M7", 176.904, 19.060], ["M7", 176.904, 37.060], ["M7", 176.904, 55.060], ["M7", 176.904, 73.060], ["M7", 182.304, 19.060], ["M7", 182.304, 37.060], ["M7", 182.304, 55.060], ["M7", 182.304, 73.060], ["M7", 187.704, 19.060], ["M7", 187.704, 37.060], ["M7", 187.704, 55.060], ["M7", 187.704, 73.060], ["M7", 193.104, 19.060], ["M7", 193.104, 37.060], ["M7", 193.104, 55.060], ["M7", 193.104, 73.060], ["M7", 198.504, 19.060], ["M7", 198.504, 37.060], ["M7", 198.504, 55.060], ["M7", 198.504, 73.060], ["M7", 203.904, 19.060], ["M7", 203.904, 37.060], ["M7", 203.904, 55.060], ["M7", 203.904, 73.060], ["M7", 209.304, 19.060], ["M7", 209.304, 37.060], ["M7", 209.304, 55.060], ["M7", 209.304, 73.060], ["M7", 214.704, 19.060], ["M7", 214.704, 37.060], ["M7", 214.704, 55.060], ["M7", 214.704, 73.060], ["M7", 220.104, 19.060], ["M7", 220.104, 37.060], ["M7", 220.104, 55.060], ["M7", 220.104, 73.060], ["M7", 225.504, 19.060], ["M7", 225.504, 37.060], ["M7", 225.504, 55.060], ["M7", 225.504, 73.060], ["M7", 230.904, 19.060], ["M7", 230.904, 37.060], ["M7", 230.904, 55.060], ["M7", 230.904, 73.060], ["M7", 236.304, 19.060], ["M7", 236.304, 37.060], ["M7", 236.304, 55.060], ["M7", 236.304, 73.060], ["M7", 241.704, 19.060], ["M7", 241.704, 37.060], ["M7", 241.704, 55.060], ["M7", 241.704, 73.060], ["M7", 247.104, 19.060], ["M7", 247.104, 37.060], ["M7", 247.104, 55.060], ["M7", 247.104, 73.060], ["M7", 252.504, 19.060], ["M7", 252.504, 37.060], ["M7", 252.504, 55.060], ["M7", 252.504, 73.060], ["M7", 257.904, 19.060], ["M7", 257.904, 37.060], ["M7", 257.904, 55.060], ["M7", 257.904, 73.060], ["M7", 263.304, 19.060], ["M7", 263.304, 37.060], ["M7", 263.304, 55.060], ["M7", 263.304, 73.060], ["M7", 268.704, 19.060], ["M7", 268.704, 37.060], ["M7", 268.704, 55.060], ["M7", 268.704, 73.060], ["M7", 274.104, 19.060], ["M7", 274.104, 37.060], ["M7", 274.104, 55.060], ["M7", 274.104, 73.060], ["M7", 279.504, 19.060], ["M7", 279.504, 37.060], ["M7", 279.504, 55.060], ["M7", 279.504, 73.060], ["M7", 284.904, 19.060], ["M7", 284.904, 37.060], ["M7", 284.904, 55.060], ["M7", 284.904, 73.060], ["M7", 290.304, 19.060], ["M7", 290.304, 37.060], ["M7", 290.304, 55.060], ["M7", 290.304, 73.060], ["M7", 295.704, 19.060], ["M7", 295.704, 37.060], ["M7", 295.704, 55.060], ["M7", 295.704, 73.060], ["M7", 301.104, 19.060], ["M7", 301.104, 37.060], ["M7", 301.104, 55.060], ["M7", 301.104, 73.060], ["M7", 306.504, 19.060], ["M7", 306.504, 37.060], ["M7", 306.504, 55.060], ["M7", 306.504, 73.060]]
sources.VSS = [["M7", 3.080, 19.060], ["M7", 3.080, 37.060], ["M7", 3.080, 55.060], ["M7", 3.080, 73.060], ["M7", 8.480, 19.060], ["M7", 8.480, 37.060], ["M7", 8.480, 55.060], ["M7", 8.480, 73.060], ["M7", 13.880, 19.060], ["M7", 13.880, 37.060], ["M7", 13.880, 55.060], ["M7", 13.880, 73.060], ["M7", 19.280, 19.060], ["M7", 19.280, 37.060], ["M7", 19.280, 55.060], ["M7", 19.280, 73.060], ["M7", 24.680, 19.060], ["M7", 24.680, 37.060], ["M7", 24.680, 55.060], ["M7", 24.680, 73.060], ["M7", 30.080, 19.060], ["M7", 30.080, 37.060], ["M7", 30.080, 55.060], ["M7", 30.080, 73.060], ["M7", 35.480, 19.060], ["M7", 35.480, 37.060], ["M7", 35.480, 55.060], ["M7", 35.480, 73.060], ["M7", 40.880, 19.060], ["M7", 40.880, 37.060], ["M7", 40.880, 55.060], ["M7", 40.880, 73.060], ["M7", 46.280, 19.060], ["M7", 46.280, 37.060], ["M7", 46.280, 55.060], ["M7", 46.280, 73.060], ["M7", 51.680, 19.060], ["M7", 51.680, 37.060], ["M7", 51.680, 55.060], ["M7", 51.680, 73.060], ["M7", 57.080, 19.060], ["M7", 57.080, 37.060], ["M7", 57.080, 55.060], ["M7", 57.080, 73.060], ["M7", 62.480, 19.060], ["M7", 62.480, 37.060], ["M7", 62.480, 55.060], ["M7", 62.480, 73.060], ["M7", 67.880, 19.060], ["M7", 67.880, 37.060], ["M7", 67.880, 55.060], ["M7", 67.880, 73.060], ["M7", 73.280, 19.060], ["M7", 73.280, 37.060], ["M7", 73.280, 55.060], ["M7", 73.280, 73.060], ["M7", 78.680, 19.060], ["M7", 78.680, 37.060], ["M7", 78.680, 55.060], ["M7", 78.680, 73.060], ["M7", 84.080, 19.060], ["M7", 84.080, 37.060], ["M7", 84.080, 55.060], ["M7", 84.080, 73.060], ["M7", 89.480, 19.060], ["M7", 89.480, 37.060], ["M7", 89.480, 55.060], ["M7", 89.480, 73.060], ["M7", 94.880, 19.060], ["M7", 94.880, 37.060], ["M7", 94.880, 55.060], ["M7", 94.880, 73.060], ["M7", 100.280, 19.060], ["M7", 100.280, 37.060], ["M7", 100.280, 55.060], ["M7", 100.280, 73.060], ["M7", 105.680, 19.060], ["M7", 105.680, 37.060], ["M7", 105.680, 55.060], ["M7", 105.680, 73.060], ["M7", 111.080, 19.060], ["M7", 111.080, 37.060], ["M7", 111.080, 55.060], ["M7", 111.080, 73.060], ["M7", 116.480, 19.060], ["M7", 116.480, 37.060], ["M7", 116.480, 55.060], ["M7", 116.480, 73.060], ["M7", 121.880, 19.060], ["M7", 121.880, 37.060], ["M7", 121.880, 55.060], ["M7", 121.880, 73.060], ["M7", 127.280, 19.060], ["M7", 127.280, 37.060], ["M7", 127.280, 55.060], ["M7", 127.280, 73.060], ["M7", 132.680, 19.060], ["M7", 132.680, 37.060], ["M7", 132.680, 55.060], ["M7", 132.680, 73.060], ["M7", 138.080, 19.060], ["M7", 138.080, 37.060], ["M7", 138.080, 55.060], ["M7", 138.080, 73.060], ["M7", 143.480, 19.060], ["M7", 143.480, 37.060], ["M7", 143.480, 55.060], ["M7", 143.480, 73.060], ["M7", 148.880, 19.060], ["M7", 148.880, 37.060], ["M7", 148.880, 55.060], ["M7", 148.880, 73.060], ["M7", 154.280, 19.060], ["M7", 154.280, 37.060], ["M7", 154.280, 55.060], ["M7", 154.280, 73.060], ["M7", 159.680, 19.060], ["M7", 159.680, 37.060], ["M7", 159.680, 55.060], ["M7", 159.680, 73.060], ["M7", 165.080, 19.060], ["M7", 165.080, 37.060], ["M7", 165.080, 55.060], ["M7", 165.080, 73.060], ["M7", 170.480, 19.060], ["M7", 170.480, 37.060], ["M7", 170.480, 55.060], ["M7", 170.480, 73.060], ["M7", 175.880, 19.060], ["M7", 175.880, 37.060], ["M7", 175.880, 55.060], ["M7", 175.880, 73.060], ["M7", 181.280, 19.060], ["M7", 181.280, 37.060], ["M7", 181.280, 55.060], ["M7", 181.280, 73.060], ["M7", 186.680, 19.060], ["M7", 186.680, 37.060], ["M7", 186.680, 55.060], ["M7", 186.680, 73.060], ["M7", 192.080, 19.060], ["M7", 192.080, 37.060], ["M7", 192.080, 55.060], ["M7", 192.080, 73.060], ["M7", 197.480, 19.060], ["M7", 197.480, 37.060], ["M7", 197.480, 55.060], ["M7", 197.480, 73.060], ["M7", 202.880, 19.060], ["M7", 202.880, 37.060], ["M7", 202.880, 55.060], ["M7", 202.880, 73.060], ["M7", 208.280, 19.060], ["M7", 208.280, 37.060], ["M7", 208.280, 55.060], ["M7", 208.280, 73.060], ["M7", 213.680, 19.060], ["M7", 213.680, 37.060], ["M7", 213.680, 55.060], ["M7", 213.680, 73.060], ["M7", 219.080, 19.060], ["M7", 219.080, 37.060], ["M7", 219.080, 55.060], ["M7", 219.080, 73.060], ["M7", 224.480, 19.060], ["M7", 224.480, 37.060], ["M7", 224.480, 55.060], ["M7", 224.480, 73.060], ["M7", 229.880, 19.060], ["M7", 229.880, 37.060], ["M7", 229.880, 55.060], ["M7", 229.880, 73.060], ["M7", 235.280, 19.060], ["M7", 235.280, 37.060], ["M7", 235.280, 55.060], ["M7", 235.280, 73.060], ["M7", 240.680, 19.060], ["M7", 240.680, 37.060], ["M7", 240.680, 55.060], ["M7", 240.680, 73.060], ["M7", 246.080, 19.060], ["M7", 246.080, 37.060], ["M7", 246.080, 55.060], ["M7", 246.080, 73.060], ["M7", 251.480, 19.060], ["M7", 251.480, 37.060], ["M7", 251.480, 55.060], ["M7", 251.480, 73.060], ["M7", 256.880, 19.060], ["M7", 256.880, 37.060], ["M7", 256.880, 55.060], ["M7", 256.880, 73.060], ["M7", 262.280, 19.060], ["M7", 262.280, 37.060], ["M7", 262.280, 55.060], ["M7", 262.280, 73.060], ["M7", 267.680, 19.060], ["M7", 267.680, 37.060], ["M7", 267.680, 55.060], ["M7", 267.680, 73.060], ["M7", 273.080, 19.060], ["M7", 273.080, 37.060], ["M7", 273.080, 55.060], ["M7", 273.080, 73.060], ["M7", 278.480, 19.060], ["M7", 278.480, 37.060], ["M7", 278.480, 55.060], ["M7", 278.480, 73.060], ["M7", 283.880, 19.060], ["M7", 283.880, 37.060], ["M7", 283.880, 55.060], ["M7", 283.880, 73.060], ["M7", 289.280, 19.060], ["M7", 289.280, 37.060], ["M7", 289.280, 55.060], ["M7", 289.280, 73.060], ["M7", 294.680, 19.060], ["M7", 294.680, 37.060], ["M7", 294.680, 55.060], ["M7", 294.680, 73.060], ["M7", 300.080, 19.060], ["M7", 300.080, 37.060], ["M7", 300.080, 55.060], ["M7", 300.080, 73.060], ["M7", 305.480, 19.060], ["M7", 305.480, 37.060], ["M7", 305.480, 55.060], ["M7", 305.480, 73.060], ["M7", 310.880, 19.060], ["M7", 310.880, 37.060], ["M7", 310.880, 55.060], ["M7", 310.880, 73.060]]
