# =============================================================================
# config.tcl  Layout settings of the 1.2 GHz grade
# =============================================================================
# Sourced after flow/config.tcl for the grade alone. Each line replaces a
# release setting.

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
set period_pipe_ps       833.0

# -----------------------------------------------------------------------------
# Hold repair on the routed layout
# -----------------------------------------------------------------------------
# Cells that the repair stage gives another size first. The scan enable
# buffer scan_enable_0_183 drives 24 enables over 228 um, and its farthest
# clock gate enables read 330 ps of slew at SS in sign-off against the
# 320 ps limit; as BUFx12f they read 237 ps on the same wires. The router's
# own timer reads 203 ps there, and the repair leaves the scan enable tree
# as built (Run 31: Hold on the Sign-off Extraction).
set eco_cell_sizes       {scan_enable_0_183 BUFx12f_ASAP7_75t_L}
