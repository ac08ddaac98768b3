# FIRE_LOW REGISTER
# A spare flop beside the register file. Its scan multiplexer is the load
# enable: SCE takes the CONTROL write enable, SCD payload bit 3 and D the
# flop's own output. Clock and clear come from leaves with room below the
# fanout limit (six and four sinks before the change). A spare buffer beside
# the payload register drives the long way to SCD, so that the payload's own
# paths keep their timing.
spare    fire_reg    flop  near u_cmd_decode.reg_role$_DFFE_PP0P_
spare    fire_take   buf2  near u_cmd_decode.word[3]$_DFFE_PP0P_
net      fire_data
net      fire_low
connect  fire_take/A       u_cmd_decode.word[3]
connect  fire_take/X       fire_data
connect  fire_reg/CLK      clknet_leaf_31__00324_
connect  fire_reg/RESET_B  reset_tree_0_80__00501__net
connect  fire_reg/SCE      _04400_
connect  fire_reg/SCD      fire_data
connect  fire_reg/D        fire_low
connect  fire_reg/Q        fire_low

# FIRE_LOW FANOUT
# One buffer drives the four inverting stages by the output buffers, the
# other the status bit by the reply registers.
spare    fire_drive  buf4  near fire_reg
spare    fire_tell   buf2  near fire_reg
net      fire_low_pins
net      fire_low_status
connect  fire_drive/A      fire_low
connect  fire_drive/X      fire_low_pins
connect  fire_tell/A       fire_low
connect  fire_tell/X       fire_low_status

# INVERSION AT THE PINS
# Bits 0 and 1: an exclusive OR and a spare buffer beside the output buffers
# take each output buffer's place on its port net, so that the fire flop's
# net and its long wire stay as they are and a buffer still drives the port.
# Bit 0 uses an inverter and a multiplexer, bit 1 a NOR2 into an AOI21.
spare    select0     mux2  near output6597
spare    invert0     inv   near select0
spare    drive0      buf4  near select0
net      fire_buffered0
net      fire_inverse0
net      fire_selected0
cut      output6597/X
connect  output6597/X  fire_buffered0
connect  invert0/A   fire_buffered0
connect  invert0/Y   fire_inverse0
connect  select0/A0  fire_buffered0
connect  select0/A1  fire_inverse0
connect  select0/S   fire_low_pins
connect  select0/X   fire_selected0
connect  drive0/A    fire_selected0
connect  drive0/X    pulse_fire[0]

spare    both1       nor2   near output6598
spare    differ1     aoi21  near both1
spare    drive1      buf2   near both1
net      fire_buffered1
net      fire_both_low1
net      fire_selected1
cut      output6598/X
connect  output6598/X  fire_buffered1
connect  both1/A     fire_buffered1
connect  both1/B     fire_low_pins
connect  both1/Y     fire_both_low1
connect  differ1/A1  fire_buffered1
connect  differ1/A2  fire_low_pins
connect  differ1/B1  fire_both_low1
connect  differ1/Y   fire_selected1
connect  drive1/A    fire_selected1
connect  drive1/X    pulse_fire[1]

# Bits 2 and 3: island r0c11, between the fire flops and the output buffers,
# has no buffer left, so its exclusive ORs take the fire flop's place at the
# output buffer. Bit 2 uses an inverter and a multiplexer, bit 3 a NOR2 into
# an AOI21. The first inverter of r0c11 has its output shut in by held
# wiring, so bit 2 takes the inverter beside its OAI21.
spare    select2     mux2  near fire_take
spare    invert2     inv   near spare_r0c11_oai21_0
net      fire_inverse2
net      fire_pin2
connect  invert2/A   net6599
connect  invert2/Y   fire_inverse2
connect  select2/A0  net6599
connect  select2/A1  fire_inverse2
connect  select2/S   fire_low_pins
connect  select2/X   fire_pin2
cut      output6599/A
connect  output6599/A  fire_pin2

spare    both3       nor2   near fire_take
spare    differ3     aoi21  near both3
net      fire_both_low3
net      fire_pin3
connect  both3/A     net6600
connect  both3/B     fire_low_pins
connect  both3/Y     fire_both_low3
connect  differ3/A1  net6600
connect  differ3/A2  fire_low_pins
connect  differ3/B1  fire_both_low3
connect  differ3/Y   fire_pin3
cut      output6600/A
connect  output6600/A  fire_pin3

# STATUS WORD 0 BIT 3
# reply_word0[3] loads status word 0 when net5312 (the status reply taken)
# is high, and bit 3 was a constant 0 there. The inverter _22497_ after the
# bit's AOI22 becomes a NAND2 that also takes net5312 AND FIRE_LOW.
remove   _22497_
spare    status_and  nand2  near _22497_
spare    status_or   nand2  near _22496_
net      fire_status_n
connect  status_and/A  net5312
connect  status_and/B  fire_low_status
connect  status_and/Y  fire_status_n
connect  status_or/A   _04106_
connect  status_or/B   fire_status_n
connect  status_or/Y   _04107_
