# =============================================================================
# bridge_keypoints.ys  Bridge registers turned into ports
# =============================================================================

# The steps of the grade's key point script, for the bridge alone, which has
# no macro or clock gate
prep -top pti_bridge_fab
memory_map
opt_clean

# Enables and synchronous resets into the data input
dffunmap
select -assert-none t:$*ff* t:$dff %d
select -assert-none t:$dff r:CLK_POLARITY=0 %i
select -assert-none t:$*latch* t:$mem* t:$sr

# Each register becomes an instance named after the wire that it drives
read_verilog -noblackbox <<EOT
module pti_register #(parameter WIDTH = 1) (input CLK, input [WIDTH-1:0] D, output [WIDTH-1:0] Q);
endmodule
EOT
techmap -map formal/grade_1200/register_box.v t:$dff
rename -wire -suffix _reg t:pti_register
select -assert-none t:pti_register c:$* %i
hierarchy -top pti_bridge_fab

expose -evert t:$paramod*pti_register*
hierarchy -top pti_bridge_fab
select -assert-none t:* t:$* %d
check -assert

# Partitions end at ports only
rename -hide w:* i:* %d o:* %d
opt_clean
