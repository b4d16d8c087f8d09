# ---------------------------------------------------------------------------
# harlech_pcp_eco1.toml   Sign-off of release 1.1, the functional ECO of 1.0
# ---------------------------------------------------------------------------

# The ECO database of eco/eco1.tcl against the routed 1.0 database, with the
# same locked limits. The [frozen] table is written by the ECO stage, which
# alone knows the cells that it removed and added, and is compared with the
# committed copy by [[rebuilt]].
include  = ["signoff/harlech_pcp.limits.toml", "signoff/harlech_pcp.sources.toml",
            "signoff/harlech_pcp_eco1.frozen.toml"]
name     = "harlech_pcp_eco1"
design   = "eco/design.json"
patience = 4

[vars]
database = "build/eco1/final.odb"
gds      = "build/eco1/final.gds"

[files]
synth = "build/eco1/synth.v"
odb   = "$database"
gds   = "$gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/harlech_pcp.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/harlech_pcp.shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "SEQ and NONSEQ transfers are served alike, so only htrans[1] tells a transfer from IDLE or BUSY"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by placement in the flow, and the ECO puts its new flops on them; the RTL ties the chain outputs low"

[power]
workload = "+test=workload +cases=build/eco1/src/tests/cases/"
mode     = "func"

# The supply sources are the crossings of the chip's TopMetal2 straps with
# the block's TopMetal1 stripes, in signoff/harlech_pcp.sources.toml, which
# flow/power_sources.tcl writes from the routed database
[[rebuilt]]
committed = "signoff/harlech_pcp.sources.toml"
built     = "build/eco1/reports/power_sources.toml"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_cdc.u_destination.acknowledge", "u_config_cdc.u_source.request",
          "u_memory_cdc.u_destination.acknowledge", "u_memory_cdc.u_source.request",
          "u_status_cdc.u_destination.acknowledge", "u_status_cdc.u_source.request"]
reason = "four-phase handshake levels, each taken by a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset_sync.first_stage"]
modes  = ["func"]
reason = "the compute reset port is asserted and released through the compute reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_fabric_reset_sync.first_stage"]
modes  = ["func"]
reason = "the compute domain sees the fabric reset through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["u_reset_sync.second_stage"]
modes  = ["func"]
reason = "the fabric domain sees the compute reset through its own two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_config_cdc.held_shadow"]
reason = "the shadow copy is held in the fabric domain and loaded in the compute domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_memory_cdc.held_replica", "u_memory_cdc.held_write", "u_memory_cdc.held_address",
          "u_memory_cdc.held_write_data"]
reason = "the memory request is held in the fabric domain and used in the compute domain only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_memory_cdc.response_valid", "u_memory_cdc.response_data"]
reason = "the memory response is held in the compute domain and read by the AHB slave only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_status_cdc.held"]
reason = "the status events are held in the compute domain and taken by the fabric only on the synchronized request"

[[rebuilt]]
committed = "signoff/harlech_pcp_eco1.frozen.toml"
built     = "build/eco1/reports/frozen.toml"

# ---------------------------------------------------------------------------
# Goals of the ECO
# ---------------------------------------------------------------------------

# Bounds from the plan of the stage (build/eco1/reports/eco1_plan.txt): 1,129
# cells copied, 504 dead cells, 505 database nets read by the new cones.
# Added: the cones, 16 feed buffers (reset and scan enable of 8 groups of up
# to 7 new flops), isolation buffers for up to eight new loads each on the
# 505 nets (550 allowed), at most 20% of the cones in repair buffers, and
# 30 antenna diodes.
[[goal]]
figure = "cells_added"
max    = 1951

[[goal]]
figure = "cells_removed"        # the dead cells of the old cones
max    = 504

[[goal]]
figure = "cells_resized"        # 1.0 cells are dont_touch in every repair
max    = 0

[[goal]]
figure = "cells_moved"          # 1.0 cells are locked in every legalization
max    = 0

# Rerouted: the 2,357 nets of the cones, 16 feed and 505 isolation nets,
# the 101 endpoints whose input moved, 10% for the repair's buffers (3,277
# touched nets), and a fifth more for neighbours that the detailed router
# rips up to fit the new wires. The first bound, 3,280, left those out.
[[goal]]
figure = "nets_rerouted"
max    = 3930
