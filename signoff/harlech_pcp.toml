# ---------------------------------------------------------------------------
# harlech_pcp.toml   Sign-off configuration of the Harlech-PCP macro
# ---------------------------------------------------------------------------

include  = "signoff/harlech_pcp.limits.toml"
design   = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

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
reason = "scan chains are stitched by placement in the flow; the RTL ties the chain outputs low"

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"
