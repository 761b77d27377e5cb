# =============================================================================
# part_data_bit.sed  One bit of part 2 of the debug input register
# =============================================================================

# Part 2 loads bit 37 of its slice inverted: one bit of one part register's
# next value
s/^      part_data <= dbg_data\[part\*128 +: 128\];$/      part_data <= dbg_data[part*128 +: 128] ^ {90'd0, part == 2, 37'd0};/
