# -----------------------------------------------------------------------------
# gomphrena_rbf_gain_floor.toml  Sign-off of the release 1.1 top
# -----------------------------------------------------------------------------

include = "signoff/gomphrena_rbf.limits.toml"
design  = "designs/gomphrena_rbf_gain_floor.json"

[vars]
partition = "build/rbf_partition"

[files]
synth = "build/gomphrena_rbf_gain_floor/1_synth.v"
def   = "build/gomphrena_rbf_gain_floor/final.def"
gds   = "build/gomphrena_rbf_gain_floor/final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/gomphrena_rbf_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gomphrena_rbf_shift.sdc"]

# -----------------------------------------------------------------------------
# Extra bench
# -----------------------------------------------------------------------------

# The design's bench holds its limit of twelve runs. These two runs of the
# same testbench reach a fall of 127/64 sample before a line's last pixel and
# the release of a core reset at every burst phase (Specification, section
# 18.2).
# A path that grows faster than the pixel step, so that the lag falls below
# zero, and a stop followed at once by an enabling, once while a pair
# reloads and once while the last pixel's second line is read, are played
# as well.
[[extra_bench]]
top      = "gomphrena_rbf_tb"
files    = ["build/gomphrena_rbf_gain_floor/src/tb/rbf_vector_player.sv", "build/gomphrena_rbf_gain_floor/src/tb/gomphrena_rbf_tb.sv"]
plusargs = ["+test=narrow_fall", "+test=release_phase",
            "+test=negative_lag", "+test=reload_restart", "+test=stop_phase"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "rbf_partition"
lef  = "$partition/rbf_partition.lef"
gds  = "$partition/final.gds"
lib  = { slow = "$partition/rbf_partition_slow.lib", typical = "$partition/rbf_partition_typ.lib", fast = "$partition/rbf_partition_fast.lib" }

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"       # sample banks, inside the partitions

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"       # parameter banks, inside the partitions

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# -----------------------------------------------------------------------------
# Reset pins
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "core reset pin, synchronized on assertion and release by a two-stage chain of plain flops (u_core_reset)"

[[crossing]]
scheme = "reset"
from   = ["cfg_rst_n"]
modes  = ["func"]
reason = "configuration reset pin, synchronized on assertion and release by a two-stage chain of plain flops (u_cfg_reset)"

[[crossing]]
scheme = "static"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "held high by the tester during shift, where test_mode makes both pins bypass their synchronizers, and held by case analysis in the shift constraints"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*_lockup"]
reason = "lockup latches (sg13g2_dllrq_1) where a scan chain passes from one clock tree to another, added by the scan stitch"

[[allow]]
what   = "constant_output"
names  = ["axi_bresp", "axi_rresp"]
reason = "every access is answered OKAY, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "byte address bits below the 32-bit word; the registers are word aligned"

[[allow]]
what   = "unread_input"
names  = ["axi_arprot", "axi_awprot"]
reason = "AXI4-Lite protection attributes; the register file grants every access"

[[allow]]
what   = "unread_input"
names  = ["axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
          "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "no register holds a bit above 15, so the upper half-word and its strobes are ignored"

# -----------------------------------------------------------------------------
# Faults of the change
# -----------------------------------------------------------------------------

# Each fault is planted in the patched RTL copy and must fail the bench
[[fault]]
name  = "max_as_ge"  # bit 0 of G' from a compare of the upper bits that takes equal as above
build = "sh tests/cases/floor_faults.sh max_as_ge"
fails = "bench"

[[fault]]
name  = "select_stuck"  # the select stuck at G, so the floor is never applied
build = "sh tests/cases/floor_faults.sh select_stuck"
fails = "bench"

[[fault]]
name  = "quiet_gain_zero"  # G' = 0 at D = 0 in place of F
build = "sh tests/cases/floor_faults.sh quiet_gain_zero"
fails = "bench"

[[fault]]
name  = "take_bypass"  # the pair floor loaded from GAIN_FLOOR itself, skipping the take at the pair's start
build = "sh tests/cases/floor_faults.sh take_bypass"
fails = "bench"

[[fault]]
name  = "strobe_ignored"  # GAIN_FLOOR written without byte strobe 0
build = "sh tests/cases/floor_faults.sh strobe_ignored"
fails = "bench"

# -----------------------------------------------------------------------------
# Goals of the change
# -----------------------------------------------------------------------------

# From the plan: cones of 40 registers (24 new) of about 400 cells from the
# patched synthesis, the old cones of 16 registers swept, a few clock leaf
# buffers, and a timing repair of a few hundred buffers at most on the new
# paths. Only cells that the repair resizes may move.
[[goal]]
figure = "cells_added"
max = 800

[[goal]]
figure = "cells_removed"
max = 300

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "cells_resized"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 2000

# -----------------------------------------------------------------------------
# Frozen start
# -----------------------------------------------------------------------------

[frozen]
start  = "build/gomphrena_rbf/final.def"
keep   = ["pins", "outline", "placement"]
reason = "release 1.1 is an ECO on the routed 1.0 top"
# Exceptions written by flow/eco/frozen_except.py from the patch stage's report
except = [
    # 37 cells: the 1.0 gain select and its repair buffers in the fan-in of out_gain[7:0], replaced by the patched synthesis's select with the floor
    "hold4745", "hold4749", "rebuffer813", "rebuffer814",
    "u_gain/_06520_", "u_gain/_06521_", "u_gain/_06522_", "u_gain/_06647_",
    "u_gain/_06648_", "u_gain/_06649_", "u_gain/_06651_", "u_gain/_06652_",
    "u_gain/_06655_", "u_gain/_06656_", "u_gain/_06659_", "u_gain/_06663_",
    "u_gain/_06665_", "u_gain/_06666_", "u_gain/_06667_", "u_gain/_06668_",
    "u_gain/_06669_", "u_gain/_06670_", "u_gain/_06671_", "u_gain/_06672_",
    "u_gain/_06673_", "u_gain/_06674_", "u_gain/_06675_", "u_gain/_06676_",
    "u_gain/_06677_", "u_gain/_06678_", "u_gain/remap3373", "u_gain/remap3449",
    "u_gain/remap3450", "u_gain/remap3453", "u_gain/remap3926", "u_gain/remap3927",
    "u_gain/remap3928",
    # 39 cells: the 1.0 read multiplexer and its repair buffers in the fan-in of axi_rdata[7:0], replaced by the patched one with GAIN_FLOOR and the 1.1 ID
    "hold4173", "hold4174", "hold4253", "hold4263",
    "hold4264", "hold4406", "hold4569", "u_regfile/_436_",
    "u_regfile/_440_", "u_regfile/_441_", "u_regfile/_442_", "u_regfile/_443_",
    "u_regfile/_444_", "u_regfile/_446_", "u_regfile/_447_", "u_regfile/_448_",
    "u_regfile/_449_", "u_regfile/_450_", "u_regfile/_452_", "u_regfile/_453_",
    "u_regfile/_454_", "u_regfile/_455_", "u_regfile/_456_", "u_regfile/_471_",
    "u_regfile/_472_", "u_regfile/_473_", "u_regfile/_474_", "u_regfile/_475_",
    "u_regfile/_476_", "u_regfile/_477_", "u_regfile/_478_", "u_regfile/_484_",
    "u_regfile/_485_", "u_regfile/_486_", "u_regfile/_487_", "u_regfile/_488_",
    "u_regfile/_489_", "u_regfile/_490_", "u_regfile/_491_",
]
# End of the written exceptions
