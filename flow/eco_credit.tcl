# Release 1.2: the array link's credit counter saturates at 255
#
# The counter adds arr_credit and takes off beat in a chain of full adders,
# arr_credit entering at the bit-0 adder's A pin. The new RTL takes a credit
# only while the counter is below 255 or a beat leaves on the same edge:
#
#   taken = arr_credit & (beat | ~(credit == 255))
#
# and synthesis of it puts one OR4, one OR5 and one OA21 ahead of that pin,
# the adders and flops being as before. With the spares' cells this is
#
#   even  = NOR2(NAND2(c0, c2), NAND2(c4, c6))      c0 & c2 & c4 & c6
#   odd   = AO22(NOR2(q1, q3), NOR2(q5, q7), 0, 0)  c1 & c3 & c5 & c7
#   taken = AO22(arr_credit, beat, arr_credit, NAND2(even, odd))
#
# where the even bits come true from the adders' input inverters and the odd
# ones inverted from the flops' QN. Each output takes three spare groups,
# the nearest to its counter that no other output takes: the first gives
# the last three gates, the second NAND2(c0, c2), NOR2(q1, q3) and the AND
# of the odd bits (its B inputs stay on the tie net), the third NAND2(c4, c6)
# and NOR2(q5, q7).

set eco_credit_groups {
  0 {15 28 10}
  1 {41 42 29}
  2 {43 44 30}
  3 {45 46 33}
  4 {48 49 35}
  5 {53 52 51}
  6 {40 39 25}
  7 {27 14 26}
}

foreach {output groups} $eco_credit_groups {
  set packer u_rob$output/u_packer
  lassign $groups first second third

  # counter bits and the adder's inputs
  set adder [eco_inst $packer/_1119_]
  set arr_credit [eco_pin_net $packer/_1119_ A]
  set beat [eco_pin_net $packer/_1119_ CI]
  foreach bit {0 2 4 6} inverter {_1118_ _1123_ _1128_ _1133_} {
    set c$bit [eco_pin_net $packer/$inverter Y]
  }
  foreach bit {1 3 5 7} {
    set q$bit [eco_pin_net "$packer/credit\[$bit\]\$_SDFF_PP0_" QN]
  }

  # all bits at 1
  set even_low [eco_spare spare_${second}_nand2x1_0 $packer/eco_c02_n [list A $c0 B $c2]]
  set even_high [eco_spare spare_${third}_nand2x1_0 $packer/eco_c46_n [list A $c4 B $c6]]
  set odd_low [eco_spare spare_${second}_nor2x1_0 $packer/eco_c13 [list A $q1 B $q3]]
  set odd_high [eco_spare spare_${third}_nor2x1_0 $packer/eco_c57 [list A $q5 B $q7]]
  set even [eco_spare spare_${first}_nor2x1_0 $packer/eco_c0246 [list A $even_low B $even_high]]
  set odd [eco_spare spare_${second}_ao22x1_0 $packer/eco_c1357 [list A1 $odd_low A2 $odd_high]]
  set below [eco_spare spare_${first}_nand2x1_0 $packer/eco_below_full [list A $even B $odd]]

  # the credit taken, into the adder in place of arr_credit
  set taken [eco_spare spare_${first}_ao22x1_0 $packer/eco_credit_taken \
               [list A1 $arr_credit A2 $beat B1 $arr_credit B2 $below]]
  eco_connect $adder A $taken
}
