# =============================================================================
# keypoints.ys  Registers and black-box pins turned into ports
# =============================================================================

prep -top pti_top
memory_map
opt_clean

# Enables and synchronous resets into the data input
dffunmap
select -assert-none t:$*ff* t:$dff %d
select -assert-none t:$dff r:CLK_POLARITY=0 %i
select -assert-none t:$*latch* t:$mem* t:$sr

# Each register becomes an instance named after the wire that it drives. The
# box is read as an ordinary empty module, so that each width is derived with
# its own ports.
read_verilog -noblackbox <<EOT
module pti_register #(parameter WIDTH = 1) (input CLK, input [WIDTH-1:0] D, output [WIDTH-1:0] Q);
endmodule
EOT
techmap -map formal/grade_1200/register_box.v t:$dff
rename -wire -suffix _reg t:pti_register
select -assert-none t:pti_register c:$* %i
hierarchy -top pti_top

# Every pin of a register, macro or clock gate becomes a port. A pin tied to
# a constant is then compared too, which it is not while the box remains.
expose -evert t:$paramod*pti_register* t:fakeram_256x128 t:fakeram_256x64 t:ICGx1_ASAP7_75t_L
hierarchy -top pti_top
select -assert-none t:* t:$* %d
check -assert

# Partitions end at ports only
rename -hide w:* i:* %d o:* %d
opt_clean
