# ============================================================================
# tdec_eco.toml
# Sign-off configuration of release 1.2, the cause-code ECO
# ============================================================================

include = "signoff/tdec.limits.toml"
design  = "build/eco/design.json"

[files]
synth = "build/eco/flow/tdec/1_synth.v"
odb   = "build/eco/flow/tdec/final.odb"
gds   = "build/eco/flow/tdec/final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# ----------------------------------------------------------------------------
# Fault bench
# ----------------------------------------------------------------------------

# The main bench with a stuck read-data bit bound into the macros. The binds
# reach inside the design, so this run stays out of the main bench.
[[extra_bench]]
top      = "tdec_tb"
files    = ["build/eco/src/tb/tdec_tb_pkg.sv", "build/eco/src/tb/tdec_tb_sequencer.sv", "build/eco/src/tb/tdec_tb_demapper.sv", "build/eco/src/tb/tdec_tb_sink.sv",
            "build/eco/src/tb/tdec_tb_protocol.sv", "build/eco/src/tb/tdec_tb_scoreboard.sv", "build/eco/src/tb/tdec_tb_fault_pkg.sv",
            "build/eco/src/tb/tdec_tb_macro_fault.sv", "build/eco/src/tb/tdec_tb.sv"]
plusargs = ["+test=bist_fault"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/tdec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tdec_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in before placement and chained by placement"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["llr_fifo.write_gray", "llr_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per transfer"

[[crossing]]
scheme = "qualified"
from   = ["llr_fifo.g_entry*"]
reason = "FIFO words are read on the core side only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "synchroniser"
from   = ["bist_start"]
reason = "an outside pin, asynchronous to clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "llr_rst_n"]
modes  = ["func"]
reason = "each reset pin passes a two-flop synchronizer on every domain that it resets"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The ten TopMetal1 taps of the block grid, each at the centre of its 10 um
# pin at the die edge, where the chip's TopMetal2 lands

[power]
workload    = "test=workload"
from_ns     = "busy_start_ns"
to_ns       = "busy_end_ns"
sources.VDD = [["TopMetal1",  444.04, 2058.88], ["TopMetal1",  887.08, 5.00], ["TopMetal1", 1330.12, 2058.88],
               ["TopMetal1", 1773.16,    5.00], ["TopMetal1", 2216.20, 2058.88]]
sources.VSS = [["TopMetal1",  432.04,    5.00], ["TopMetal1",  875.08, 2058.88], ["TopMetal1", 1318.12, 5.00],
               ["TopMetal1", 1761.16, 2058.88], ["TopMetal1", 2204.20, 5.00]]

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

# The base layers of release 1.1 are fixed, and the patch may change wires
# and vias on Metal1 to Metal5 only, so the layers above them must be equal
# to release 1.1's, fill included
[frozen]
start  = "build/flow/tdec/final.odb"
keep   = ["ports", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.2 is a metal-only ECO of release 1.1 on its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# ----------------------------------------------------------------------------
# Released abstracts
# ----------------------------------------------------------------------------

# The abstracts of release 1.2 that chip integration reads (doc/release.rst,
# Section 1): a rebuild of the ECO must give them again
[[rebuilt]]
committed = "release/1.2/abstracts/tdec.lef"
built     = "build/eco/flow/tdec/views/tdec.lef"

[[rebuilt]]
committed = "release/1.2/abstracts/tdec_*.lib"
built     = "build/eco/flow/tdec/views/tdec_*.lib"
