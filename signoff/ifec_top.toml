include = "signoff/ifec_top.limits.toml"
design = "designs/ifec_top.json"

# where the hardened lane's views and GDS stand; -D lane=FOLDER names another build of it
[vars]
lane = "build/ifec_lane"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"


[files]
synth = "build/ifec_top/1_synth.v"
def = "build/ifec_top/6_final.def"
gds = "build/ifec_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ifec_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifec_top.sdc"]

[[macro]]
name = "ifec_lane"
lef = "$lane/abstract/ifec_lane.lef"
lib = { slow = "$lane/abstract/ifec_lane_SS.lib", typical = "$lane/abstract/ifec_lane_TT.lib", fast = "$lane/abstract/ifec_lane_FF.lib" }
gds = "$lane/6_final.gds"

# flip-chip bumps on a 40 um grid for each rail, on the M9 straps: VDD at x = 10 + 40k, y = 22 + 40j and VSS
# at x = 30 + 40k, y = 42 + 40j, so the two rails' bumps stand staggered 20 um apart in x and y; each bump
# feeds its strap at five points across a 16 um pad
[power]
sources.VDD = [
    ["M9", 10.0, 14.0], ["M9", 10.0, 18.0], ["M9", 10.0, 22.0], ["M9", 10.0, 26.0], ["M9", 10.0, 30.0],
    ["M9", 10.0, 54.0], ["M9", 10.0, 58.0], ["M9", 10.0, 62.0], ["M9", 10.0, 66.0], ["M9", 10.0, 70.0],
    ["M9", 10.0, 94.0], ["M9", 10.0, 98.0], ["M9", 10.0, 102.0], ["M9", 10.0, 106.0], ["M9", 10.0, 110.0],
    ["M9", 10.0, 134.0], ["M9", 10.0, 138.0], ["M9", 10.0, 142.0], ["M9", 10.0, 146.0], ["M9", 10.0, 150.0],
    ["M9", 10.0, 174.0], ["M9", 10.0, 178.0], ["M9", 10.0, 182.0], ["M9", 10.0, 186.0], ["M9", 10.0, 190.0],
    ["M9", 10.0, 214.0], ["M9", 10.0, 218.0], ["M9", 10.0, 222.0], ["M9", 10.0, 226.0], ["M9", 10.0, 230.0],
    ["M9", 10.0, 254.0], ["M9", 10.0, 258.0], ["M9", 10.0, 262.0], ["M9", 10.0, 266.0], ["M9", 10.0, 270.0],
    ["M9", 10.0, 294.0], ["M9", 10.0, 298.0], ["M9", 10.0, 302.0], ["M9", 10.0, 306.0], ["M9", 10.0, 310.0],
    ["M9", 50.0, 14.0], ["M9", 50.0, 18.0], ["M9", 50.0, 22.0], ["M9", 50.0, 26.0], ["M9", 50.0, 30.0],
    ["M9", 50.0, 54.0], ["M9", 50.0, 58.0], ["M9", 50.0, 62.0], ["M9", 50.0, 66.0], ["M9", 50.0, 70.0],
    ["M9", 50.0, 94.0], ["M9", 50.0, 98.0], ["M9", 50.0, 102.0], ["M9", 50.0, 106.0], ["M9", 50.0, 110.0],
    ["M9", 50.0, 134.0], ["M9", 50.0, 138.0], ["M9", 50.0, 142.0], ["M9", 50.0, 146.0], ["M9", 50.0, 150.0],
    ["M9", 50.0, 174.0], ["M9", 50.0, 178.0], ["M9", 50.0, 182.0], ["M9", 50.0, 186.0], ["M9", 50.0, 190.0],
    ["M9", 50.0, 214.0], ["M9", 50.0, 218.0], ["M9", 50.0, 222.0], ["M9", 50.0, 226.0], ["M9", 50.0, 230.0],
    ["M9", 50.0, 254.0], ["M9", 50.0, 258.0], ["M9", 50.0, 262.0], ["M9", 50.0, 266.0], ["M9", 50.0, 270.0],
    ["M9", 50.0, 294.0], ["M9", 50.0, 298.0], ["M9", 50.0, 302.0], ["M9", 50.0, 306.0], ["M9", 50.0, 310.0],
    ["M9", 90.0, 14.0], ["M9", 90.0, 18.0], ["M9", 90.0, 22.0], ["M9", 90.0, 26.0], ["M9", 90.0, 30.0],
    ["M9", 90.0, 54.0], ["M9", 90.0, 58.0], ["M9", 90.0, 62.0], ["M9", 90.0, 66.0], ["M9", 90.0, 70.0],
    ["M9", 90.0, 94.0], ["M9", 90.0, 98.0], ["M9", 90.0, 102.0], ["M9", 90.0, 106.0], ["M9", 90.0, 110.0],
    ["M9", 90.0, 134.0], ["M9", 90.0, 138.0], ["M9", 90.0, 142.0], ["M9", 90.0, 146.0], ["M9", 90.0, 150.0],
    ["M9", 90.0, 174.0], ["M9", 90.0, 178.0], ["M9", 90.0, 182.0], ["M9", 90.0, 186.0], ["M9", 90.0, 190.0],
    ["M9", 90.0, 214.0], ["M9", 90.0, 218.0], ["M9", 90.0, 222.0], ["M9", 90.0, 226.0], ["M9", 90.0, 230.0],
    ["M9", 90.0, 254.0], ["M9", 90.0, 258.0], ["M9", 90.0, 262.0], ["M9", 90.0, 266.0], ["M9", 90.0, 270.0],
    ["M9", 90.0, 294.0], ["M9", 90.0, 298.0], ["M9", 90.0, 302.0], ["M9", 90.0, 306.0], ["M9", 90.0, 310.0],
    ["M9", 130.0, 14.0], ["M9", 130.0, 18.0], ["M9", 130.0, 22.0], ["M9", 130.0, 26.0], ["M9", 130.0, 30.0],
    ["M9", 130.0, 54.0], ["M9", 130.0, 58.0], ["M9", 130.0, 62.0], ["M9", 130.0, 66.0], ["M9", 130.0, 70.0],
    ["M9", 130.0, 94.0], ["M9", 130.0, 98.0], ["M9", 130.0, 102.0], ["M9", 130.0, 106.0], ["M9", 130.0, 110.0],
    ["M9", 130.0, 134.0], ["M9", 130.0, 138.0], ["M9", 130.0, 142.0], ["M9", 130.0, 146.0], ["M9", 130.0, 150.0],
    ["M9", 130.0, 174.0], ["M9", 130.0, 178.0], ["M9", 130.0, 182.0], ["M9", 130.0, 186.0], ["M9", 130.0, 190.0],
    ["M9", 130.0, 214.0], ["M9", 130.0, 218.0], ["M9", 130.0, 222.0], ["M9", 130.0, 226.0], ["M9", 130.0, 230.0],
    ["M9", 130.0, 254.0], ["M9", 130.0, 258.0], ["M9", 130.0, 262.0], ["M9", 130.0, 266.0], ["M9", 130.0, 270.0],
    ["M9", 130.0, 294.0], ["M9", 130.0, 298.0], ["M9", 130.0, 302.0], ["M9", 130.0, 306.0], ["M9", 130.0, 310.0],
    ["M9", 170.0, 14.0], ["M9", 170.0, 18.0], ["M9", 170.0, 22.0], ["M9", 170.0, 26.0], ["M9", 170.0, 30.0],
    ["M9", 170.0, 54.0], ["M9", 170.0, 58.0], ["M9", 170.0, 62.0], ["M9", 170.0, 66.0], ["M9", 170.0, 70.0],
    ["M9", 170.0, 94.0], ["M9", 170.0, 98.0], ["M9", 170.0, 102.0], ["M9", 170.0, 106.0], ["M9", 170.0, 110.0],
    ["M9", 170.0, 134.0], ["M9", 170.0, 138.0], ["M9", 170.0, 142.0], ["M9", 170.0, 146.0], ["M9", 170.0, 150.0],
    ["M9", 170.0, 174.0], ["M9", 170.0, 178.0], ["M9", 170.0, 182.0], ["M9", 170.0, 186.0], ["M9", 170.0, 190.0],
    ["M9", 170.0, 214.0], ["M9", 170.0, 218.0], ["M9", 170.0, 222.0], ["M9", 170.0, 226.0], ["M9", 170.0, 230.0],
    ["M9", 170.0, 254.0], ["M9", 170.0, 258.0], ["M9", 170.0, 262.0], ["M9", 170.0, 266.0], ["M9", 170.0, 270.0],
    ["M9", 170.0, 294.0], ["M9", 170.0, 298.0], ["M9", 170.0, 302.0], ["M9", 170.0, 306.0], ["M9", 170.0, 310.0],
    ["M9", 210.0, 14.0], ["M9", 210.0, 18.0], ["M9", 210.0, 22.0], ["M9", 210.0, 26.0], ["M9", 210.0, 30.0],
    ["M9", 210.0, 54.0], ["M9", 210.0, 58.0], ["M9", 210.0, 62.0], ["M9", 210.0, 66.0], ["M9", 210.0, 70.0],
    ["M9", 210.0, 94.0], ["M9", 210.0, 98.0], ["M9", 210.0, 102.0], ["M9", 210.0, 106.0], ["M9", 210.0, 110.0],
    ["M9", 210.0, 134.0], ["M9", 210.0, 138.0], ["M9", 210.0, 142.0], ["M9", 210.0, 146.0], ["M9", 210.0, 150.0],
    ["M9", 210.0, 174.0], ["M9", 210.0, 178.0], ["M9", 210.0, 182.0], ["M9", 210.0, 186.0], ["M9", 210.0, 190.0],
    ["M9", 210.0, 214.0], ["M9", 210.0, 218.0], ["M9", 210.0, 222.0], ["M9", 210.0, 226.0], ["M9", 210.0, 230.0],
    ["M9", 210.0, 254.0], ["M9", 210.0, 258.0], ["M9", 210.0, 262.0], ["M9", 210.0, 266.0], ["M9", 210.0, 270.0],
    ["M9", 210.0, 294.0], ["M9", 210.0, 298.0], ["M9", 210.0, 302.0], ["M9", 210.0, 306.0], ["M9", 210.0, 310.0],
    ["M9", 250.0, 14.0], ["M9", 250.0, 18.0], ["M9", 250.0, 22.0], ["M9", 250.0, 26.0], ["M9", 250.0, 30.0],
    ["M9", 250.0, 54.0], ["M9", 250.0, 58.0], ["M9", 250.0, 62.0], ["M9", 250.0, 66.0], ["M9", 250.0, 70.0],
    ["M9", 250.0, 94.0], ["M9", 250.0, 98.0], ["M9", 250.0, 102.0], ["M9", 250.0, 106.0], ["M9", 250.0, 110.0],
    ["M9", 250.0, 134.0], ["M9", 250.0, 138.0], ["M9", 250.0, 142.0], ["M9", 250.0, 146.0], ["M9", 250.0, 150.0],
    ["M9", 250.0, 174.0], ["M9", 250.0, 178.0], ["M9", 250.0, 182.0], ["M9", 250.0, 186.0], ["M9", 250.0, 190.0],
    ["M9", 250.0, 214.0], ["M9", 250.0, 218.0], ["M9", 250.0, 222.0], ["M9", 250.0, 226.0], ["M9", 250.0, 230.0],
    ["M9", 250.0, 254.0], ["M9", 250.0, 258.0], ["M9", 250.0, 262.0], ["M9", 250.0, 266.0], ["M9", 250.0, 270.0],
    ["M9", 250.0, 294.0], ["M9", 250.0, 298.0], ["M9", 250.0, 302.0], ["M9", 250.0, 306.0], ["M9", 250.0, 310.0],
    ["M9", 290.0, 14.0], ["M9", 290.0, 18.0], ["M9", 290.0, 22.0], ["M9", 290.0, 26.0], ["M9", 290.0, 30.0],
    ["M9", 290.0, 54.0], ["M9", 290.0, 58.0], ["M9", 290.0, 62.0], ["M9", 290.0, 66.0], ["M9", 290.0, 70.0],
    ["M9", 290.0, 94.0], ["M9", 290.0, 98.0], ["M9", 290.0, 102.0], ["M9", 290.0, 106.0], ["M9", 290.0, 110.0],
    ["M9", 290.0, 134.0], ["M9", 290.0, 138.0], ["M9", 290.0, 142.0], ["M9", 290.0, 146.0], ["M9", 290.0, 150.0],
    ["M9", 290.0, 174.0], ["M9", 290.0, 178.0], ["M9", 290.0, 182.0], ["M9", 290.0, 186.0], ["M9", 290.0, 190.0],
    ["M9", 290.0, 214.0], ["M9", 290.0, 218.0], ["M9", 290.0, 222.0], ["M9", 290.0, 226.0], ["M9", 290.0, 230.0],
    ["M9", 290.0, 254.0], ["M9", 290.0, 258.0], ["M9", 290.0, 262.0], ["M9", 290.0, 266.0], ["M9", 290.0, 270.0],
    ["M9", 290.0, 294.0], ["M9", 290.0, 298.0], ["M9", 290.0, 302.0], ["M9", 290.0, 306.0], ["M9", 290.0, 310.0]
]
sources.VSS = [
    ["M9", 30.0, 34.0], ["M9", 30.0, 38.0], ["M9", 30.0, 42.0], ["M9", 30.0, 46.0], ["M9", 30.0, 50.0],
    ["M9", 30.0, 74.0], ["M9", 30.0, 78.0], ["M9", 30.0, 82.0], ["M9", 30.0, 86.0], ["M9", 30.0, 90.0],
    ["M9", 30.0, 114.0], ["M9", 30.0, 118.0], ["M9", 30.0, 122.0], ["M9", 30.0, 126.0], ["M9", 30.0, 130.0],
    ["M9", 30.0, 154.0], ["M9", 30.0, 158.0], ["M9", 30.0, 162.0], ["M9", 30.0, 166.0], ["M9", 30.0, 170.0],
    ["M9", 30.0, 194.0], ["M9", 30.0, 198.0], ["M9", 30.0, 202.0], ["M9", 30.0, 206.0], ["M9", 30.0, 210.0],
    ["M9", 30.0, 234.0], ["M9", 30.0, 238.0], ["M9", 30.0, 242.0], ["M9", 30.0, 246.0], ["M9", 30.0, 250.0],
    ["M9", 30.0, 274.0], ["M9", 30.0, 278.0], ["M9", 30.0, 282.0], ["M9", 30.0, 286.0], ["M9", 30.0, 290.0],
    ["M9", 30.0, 314.0], ["M9", 30.0, 318.0], ["M9", 30.0, 322.0], ["M9", 30.0, 326.0], ["M9", 30.0, 330.0],
    ["M9", 70.0, 34.0], ["M9", 70.0, 38.0], ["M9", 70.0, 42.0], ["M9", 70.0, 46.0], ["M9", 70.0, 50.0],
    ["M9", 70.0, 74.0], ["M9", 70.0, 78.0], ["M9", 70.0, 82.0], ["M9", 70.0, 86.0], ["M9", 70.0, 90.0],
    ["M9", 70.0, 114.0], ["M9", 70.0, 118.0], ["M9", 70.0, 122.0], ["M9", 70.0, 126.0], ["M9", 70.0, 130.0],
    ["M9", 70.0, 154.0], ["M9", 70.0, 158.0], ["M9", 70.0, 162.0], ["M9", 70.0, 166.0], ["M9", 70.0, 170.0],
    ["M9", 70.0, 194.0], ["M9", 70.0, 198.0], ["M9", 70.0, 202.0], ["M9", 70.0, 206.0], ["M9", 70.0, 210.0],
    ["M9", 70.0, 234.0], ["M9", 70.0, 238.0], ["M9", 70.0, 242.0], ["M9", 70.0, 246.0], ["M9", 70.0, 250.0],
    ["M9", 70.0, 274.0], ["M9", 70.0, 278.0], ["M9", 70.0, 282.0], ["M9", 70.0, 286.0], ["M9", 70.0, 290.0],
    ["M9", 70.0, 314.0], ["M9", 70.0, 318.0], ["M9", 70.0, 322.0], ["M9", 70.0, 326.0], ["M9", 70.0, 330.0],
    ["M9", 110.0, 34.0], ["M9", 110.0, 38.0], ["M9", 110.0, 42.0], ["M9", 110.0, 46.0], ["M9", 110.0, 50.0],
    ["M9", 110.0, 74.0], ["M9", 110.0, 78.0], ["M9", 110.0, 82.0], ["M9", 110.0, 86.0], ["M9", 110.0, 90.0],
    ["M9", 110.0, 114.0], ["M9", 110.0, 118.0], ["M9", 110.0, 122.0], ["M9", 110.0, 126.0], ["M9", 110.0, 130.0],
    ["M9", 110.0, 154.0], ["M9", 110.0, 158.0], ["M9", 110.0, 162.0], ["M9", 110.0, 166.0], ["M9", 110.0, 170.0],
    ["M9", 110.0, 194.0], ["M9", 110.0, 198.0], ["M9", 110.0, 202.0], ["M9", 110.0, 206.0], ["M9", 110.0, 210.0],
    ["M9", 110.0, 234.0], ["M9", 110.0, 238.0], ["M9", 110.0, 242.0], ["M9", 110.0, 246.0], ["M9", 110.0, 250.0],
    ["M9", 110.0, 274.0], ["M9", 110.0, 278.0], ["M9", 110.0, 282.0], ["M9", 110.0, 286.0], ["M9", 110.0, 290.0],
    ["M9", 110.0, 314.0], ["M9", 110.0, 318.0], ["M9", 110.0, 322.0], ["M9", 110.0, 326.0], ["M9", 110.0, 330.0],
    ["M9", 150.0, 34.0], ["M9", 150.0, 38.0], ["M9", 150.0, 42.0], ["M9", 150.0, 46.0], ["M9", 150.0, 50.0],
    ["M9", 150.0, 74.0], ["M9", 150.0, 78.0], ["M9", 150.0, 82.0], ["M9", 150.0, 86.0], ["M9", 150.0, 90.0],
    ["M9", 150.0, 114.0], ["M9", 150.0, 118.0], ["M9", 150.0, 122.0], ["M9", 150.0, 126.0], ["M9", 150.0, 130.0],
    ["M9", 150.0, 154.0], ["M9", 150.0, 158.0], ["M9", 150.0, 162.0], ["M9", 150.0, 166.0], ["M9", 150.0, 170.0],
    ["M9", 150.0, 194.0], ["M9", 150.0, 198.0], ["M9", 150.0, 202.0], ["M9", 150.0, 206.0], ["M9", 150.0, 210.0],
    ["M9", 150.0, 234.0], ["M9", 150.0, 238.0], ["M9", 150.0, 242.0], ["M9", 150.0, 246.0], ["M9", 150.0, 250.0],
    ["M9", 150.0, 274.0], ["M9", 150.0, 278.0], ["M9", 150.0, 282.0], ["M9", 150.0, 286.0], ["M9", 150.0, 290.0],
    ["M9", 150.0, 314.0], ["M9", 150.0, 318.0], ["M9", 150.0, 322.0], ["M9", 150.0, 326.0], ["M9", 150.0, 330.0],
    ["M9", 190.0, 34.0], ["M9", 190.0, 38.0], ["M9", 190.0, 42.0], ["M9", 190.0, 46.0], ["M9", 190.0, 50.0],
    ["M9", 190.0, 74.0], ["M9", 190.0, 78.0], ["M9", 190.0, 82.0], ["M9", 190.0, 86.0], ["M9", 190.0, 90.0],
    ["M9", 190.0, 114.0], ["M9", 190.0, 118.0], ["M9", 190.0, 122.0], ["M9", 190.0, 126.0], ["M9", 190.0, 130.0],
    ["M9", 190.0, 154.0], ["M9", 190.0, 158.0], ["M9", 190.0, 162.0], ["M9", 190.0, 166.0], ["M9", 190.0, 170.0],
    ["M9", 190.0, 194.0], ["M9", 190.0, 198.0], ["M9", 190.0, 202.0], ["M9", 190.0, 206.0], ["M9", 190.0, 210.0],
    ["M9", 190.0, 234.0], ["M9", 190.0, 238.0], ["M9", 190.0, 242.0], ["M9", 190.0, 246.0], ["M9", 190.0, 250.0],
    ["M9", 190.0, 274.0], ["M9", 190.0, 278.0], ["M9", 190.0, 282.0], ["M9", 190.0, 286.0], ["M9", 190.0, 290.0],
    ["M9", 190.0, 314.0], ["M9", 190.0, 318.0], ["M9", 190.0, 322.0], ["M9", 190.0, 326.0], ["M9", 190.0, 330.0],
    ["M9", 230.0, 34.0], ["M9", 230.0, 38.0], ["M9", 230.0, 42.0], ["M9", 230.0, 46.0], ["M9", 230.0, 50.0],
    ["M9", 230.0, 74.0], ["M9", 230.0, 78.0], ["M9", 230.0, 82.0], ["M9", 230.0, 86.0], ["M9", 230.0, 90.0],
    ["M9", 230.0, 114.0], ["M9", 230.0, 118.0], ["M9", 230.0, 122.0], ["M9", 230.0, 126.0], ["M9", 230.0, 130.0],
    ["M9", 230.0, 154.0], ["M9", 230.0, 158.0], ["M9", 230.0, 162.0], ["M9", 230.0, 166.0], ["M9", 230.0, 170.0],
    ["M9", 230.0, 194.0], ["M9", 230.0, 198.0], ["M9", 230.0, 202.0], ["M9", 230.0, 206.0], ["M9", 230.0, 210.0],
    ["M9", 230.0, 234.0], ["M9", 230.0, 238.0], ["M9", 230.0, 242.0], ["M9", 230.0, 246.0], ["M9", 230.0, 250.0],
    ["M9", 230.0, 274.0], ["M9", 230.0, 278.0], ["M9", 230.0, 282.0], ["M9", 230.0, 286.0], ["M9", 230.0, 290.0],
    ["M9", 230.0, 314.0], ["M9", 230.0, 318.0], ["M9", 230.0, 322.0], ["M9", 230.0, 326.0], ["M9", 230.0, 330.0],
    ["M9", 270.0, 34.0], ["M9", 270.0, 38.0], ["M9", 270.0, 42.0], ["M9", 270.0, 46.0], ["M9", 270.0, 50.0],
    ["M9", 270.0, 74.0], ["M9", 270.0, 78.0], ["M9", 270.0, 82.0], ["M9", 270.0, 86.0], ["M9", 270.0, 90.0],
    ["M9", 270.0, 114.0], ["M9", 270.0, 118.0], ["M9", 270.0, 122.0], ["M9", 270.0, 126.0], ["M9", 270.0, 130.0],
    ["M9", 270.0, 154.0], ["M9", 270.0, 158.0], ["M9", 270.0, 162.0], ["M9", 270.0, 166.0], ["M9", 270.0, 170.0],
    ["M9", 270.0, 194.0], ["M9", 270.0, 198.0], ["M9", 270.0, 202.0], ["M9", 270.0, 206.0], ["M9", 270.0, 210.0],
    ["M9", 270.0, 234.0], ["M9", 270.0, 238.0], ["M9", 270.0, 242.0], ["M9", 270.0, 246.0], ["M9", 270.0, 250.0],
    ["M9", 270.0, 274.0], ["M9", 270.0, 278.0], ["M9", 270.0, 282.0], ["M9", 270.0, 286.0], ["M9", 270.0, 290.0],
    ["M9", 270.0, 314.0], ["M9", 270.0, 318.0], ["M9", 270.0, 322.0], ["M9", 270.0, 326.0], ["M9", 270.0, 330.0],
    ["M9", 310.0, 34.0], ["M9", 310.0, 38.0], ["M9", 310.0, 42.0], ["M9", 310.0, 46.0], ["M9", 310.0, 50.0],
    ["M9", 310.0, 74.0], ["M9", 310.0, 78.0], ["M9", 310.0, 82.0], ["M9", 310.0, 86.0], ["M9", 310.0, 90.0],
    ["M9", 310.0, 114.0], ["M9", 310.0, 118.0], ["M9", 310.0, 122.0], ["M9", 310.0, 126.0], ["M9", 310.0, 130.0],
    ["M9", 310.0, 154.0], ["M9", 310.0, 158.0], ["M9", 310.0, 162.0], ["M9", 310.0, 166.0], ["M9", 310.0, 170.0],
    ["M9", 310.0, 194.0], ["M9", 310.0, 198.0], ["M9", 310.0, 202.0], ["M9", 310.0, 206.0], ["M9", 310.0, 210.0],
    ["M9", 310.0, 234.0], ["M9", 310.0, 238.0], ["M9", 310.0, 242.0], ["M9", 310.0, 246.0], ["M9", 310.0, 250.0],
    ["M9", 310.0, 274.0], ["M9", 310.0, 278.0], ["M9", 310.0, 282.0], ["M9", 310.0, 286.0], ["M9", 310.0, 290.0],
    ["M9", 310.0, 314.0], ["M9", 310.0, 318.0], ["M9", 310.0, 322.0], ["M9", 310.0, 326.0], ["M9", 310.0, 330.0]
]

# scan budgets are the project's own, since the specification names no scan port
[[timing.port]]
name = ["scan_in*"]
input_pct = [0, 20]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0, 20]

[[timing.port]]
name = ["soft*"]
modes = ["shift"]
input_ns = [0.0, 0.240]

[[timing.port]]
name = ["sym*"]
modes = ["shift"]
output_ns = [0.0, 0.305]

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
