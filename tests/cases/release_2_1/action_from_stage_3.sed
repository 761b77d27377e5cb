# =============================================================================
# action_from_stage_3.sed  shr_action read straight from action_3
# =============================================================================

# shr_action takes action_3, a reader that the list of readers does not
# name
s/^      shr_action <= action_4;$/      shr_action <= action_3;/
