// SAD accumulation: eight absolute differences plus the running sum
//
// The nine operands form a dot diagram of nine rows in columns 0 to 7 and one
// row (the running sum) in columns 8 to 12. Dadda column compression with the
// stage heights 6, 4, 3 and 2 reduces it to two rows with full and half
// adders, and one carry-propagate adder adds those. The sum never reaches
// 8192 in use, so carries out of column 12 are dropped.
module mcdi_sad_tree (
  input  logic [63:0] diff,
  input  logic [12:0] sum_in,
  output logic [12:0] sum_out
);

  logic [1:0] sum1_c0, carry1_c0;
  logic [2:0] sum1_c1, carry1_c1;
  logic [2:0] sum1_c2, carry1_c2;
  logic [2:0] sum1_c3, carry1_c3;
  logic [2:0] sum1_c4, carry1_c4;
  logic [2:0] sum1_c5, carry1_c5;
  logic [2:0] sum1_c6, carry1_c6;
  logic [2:0] sum1_c7, carry1_c7;
  logic [0:0] sum2_c0, carry2_c0;
  logic [1:0] sum2_c1, carry2_c1;
  logic [1:0] sum2_c2, carry2_c2;
  logic [1:0] sum2_c3, carry2_c3;
  logic [1:0] sum2_c4, carry2_c4;
  logic [1:0] sum2_c5, carry2_c5;
  logic [1:0] sum2_c6, carry2_c6;
  logic [1:0] sum2_c7, carry2_c7;
  logic [0:0] sum2_c8, carry2_c8;
  logic [8:0] sum3, carry3;
  logic [9:0] sum4, carry4;
  logic [12:0] row_a;
  logic [10:0] row_b;

  // stage 1, down to 6 rows
  mcdi_full_adder u_fa1_c0_0 (.a(diff[0]), .b(diff[8]), .carry_in(diff[16]), .sum(sum1_c0[0]), .carry_out(carry1_c0[0]));
  mcdi_half_adder u_ha1_c0 (.a(diff[24]), .b(diff[32]), .sum(sum1_c0[1]), .carry_out(carry1_c0[1]));
  mcdi_full_adder u_fa1_c1_0 (.a(diff[1]), .b(diff[9]), .carry_in(diff[17]), .sum(sum1_c1[0]), .carry_out(carry1_c1[0]));
  mcdi_full_adder u_fa1_c1_1 (.a(diff[25]), .b(diff[33]), .carry_in(diff[41]), .sum(sum1_c1[1]), .carry_out(carry1_c1[1]));
  mcdi_half_adder u_ha1_c1 (.a(diff[49]), .b(diff[57]), .sum(sum1_c1[2]), .carry_out(carry1_c1[2]));
  mcdi_full_adder u_fa1_c2_0 (.a(diff[2]), .b(diff[10]), .carry_in(diff[18]), .sum(sum1_c2[0]), .carry_out(carry1_c2[0]));
  mcdi_full_adder u_fa1_c2_1 (.a(diff[26]), .b(diff[34]), .carry_in(diff[42]), .sum(sum1_c2[1]), .carry_out(carry1_c2[1]));
  mcdi_full_adder u_fa1_c2_2 (.a(diff[50]), .b(diff[58]), .carry_in(sum_in[2]), .sum(sum1_c2[2]), .carry_out(carry1_c2[2]));
  mcdi_full_adder u_fa1_c3_0 (.a(diff[3]), .b(diff[11]), .carry_in(diff[19]), .sum(sum1_c3[0]), .carry_out(carry1_c3[0]));
  mcdi_full_adder u_fa1_c3_1 (.a(diff[27]), .b(diff[35]), .carry_in(diff[43]), .sum(sum1_c3[1]), .carry_out(carry1_c3[1]));
  mcdi_full_adder u_fa1_c3_2 (.a(diff[51]), .b(diff[59]), .carry_in(sum_in[3]), .sum(sum1_c3[2]), .carry_out(carry1_c3[2]));
  mcdi_full_adder u_fa1_c4_0 (.a(diff[4]), .b(diff[12]), .carry_in(diff[20]), .sum(sum1_c4[0]), .carry_out(carry1_c4[0]));
  mcdi_full_adder u_fa1_c4_1 (.a(diff[28]), .b(diff[36]), .carry_in(diff[44]), .sum(sum1_c4[1]), .carry_out(carry1_c4[1]));
  mcdi_full_adder u_fa1_c4_2 (.a(diff[52]), .b(diff[60]), .carry_in(sum_in[4]), .sum(sum1_c4[2]), .carry_out(carry1_c4[2]));
  mcdi_full_adder u_fa1_c5_0 (.a(diff[5]), .b(diff[13]), .carry_in(diff[21]), .sum(sum1_c5[0]), .carry_out(carry1_c5[0]));
  mcdi_full_adder u_fa1_c5_1 (.a(diff[29]), .b(diff[37]), .carry_in(diff[45]), .sum(sum1_c5[1]), .carry_out(carry1_c5[1]));
  mcdi_full_adder u_fa1_c5_2 (.a(diff[53]), .b(diff[61]), .carry_in(sum_in[5]), .sum(sum1_c5[2]), .carry_out(carry1_c5[2]));
  mcdi_full_adder u_fa1_c6_0 (.a(diff[6]), .b(diff[14]), .carry_in(diff[22]), .sum(sum1_c6[0]), .carry_out(carry1_c6[0]));
  mcdi_full_adder u_fa1_c6_1 (.a(diff[30]), .b(diff[38]), .carry_in(diff[46]), .sum(sum1_c6[1]), .carry_out(carry1_c6[1]));
  mcdi_full_adder u_fa1_c6_2 (.a(diff[54]), .b(diff[62]), .carry_in(sum_in[6]), .sum(sum1_c6[2]), .carry_out(carry1_c6[2]));
  mcdi_full_adder u_fa1_c7_0 (.a(diff[7]), .b(diff[15]), .carry_in(diff[23]), .sum(sum1_c7[0]), .carry_out(carry1_c7[0]));
  mcdi_full_adder u_fa1_c7_1 (.a(diff[31]), .b(diff[39]), .carry_in(diff[47]), .sum(sum1_c7[1]), .carry_out(carry1_c7[1]));
  mcdi_full_adder u_fa1_c7_2 (.a(diff[55]), .b(diff[63]), .carry_in(sum_in[7]), .sum(sum1_c7[2]), .carry_out(carry1_c7[2]));

  // stage 2, down to 4 rows
  mcdi_full_adder u_fa2_c0_0 (.a(sum1_c0[0]), .b(sum1_c0[1]), .carry_in(diff[40]), .sum(sum2_c0[0]), .carry_out(carry2_c0[0]));
  mcdi_full_adder u_fa2_c1_0 (.a(sum1_c1[0]), .b(sum1_c1[1]), .carry_in(sum1_c1[2]), .sum(sum2_c1[0]), .carry_out(carry2_c1[0]));
  mcdi_half_adder u_ha2_c1 (.a(carry1_c0[0]), .b(carry1_c0[1]), .sum(sum2_c1[1]), .carry_out(carry2_c1[1]));
  mcdi_full_adder u_fa2_c2_0 (.a(sum1_c2[0]), .b(sum1_c2[1]), .carry_in(sum1_c2[2]), .sum(sum2_c2[0]), .carry_out(carry2_c2[0]));
  mcdi_full_adder u_fa2_c2_1 (.a(carry1_c1[0]), .b(carry1_c1[1]), .carry_in(carry1_c1[2]), .sum(sum2_c2[1]), .carry_out(carry2_c2[1]));
  mcdi_full_adder u_fa2_c3_0 (.a(sum1_c3[0]), .b(sum1_c3[1]), .carry_in(sum1_c3[2]), .sum(sum2_c3[0]), .carry_out(carry2_c3[0]));
  mcdi_full_adder u_fa2_c3_1 (.a(carry1_c2[0]), .b(carry1_c2[1]), .carry_in(carry1_c2[2]), .sum(sum2_c3[1]), .carry_out(carry2_c3[1]));
  mcdi_full_adder u_fa2_c4_0 (.a(sum1_c4[0]), .b(sum1_c4[1]), .carry_in(sum1_c4[2]), .sum(sum2_c4[0]), .carry_out(carry2_c4[0]));
  mcdi_full_adder u_fa2_c4_1 (.a(carry1_c3[0]), .b(carry1_c3[1]), .carry_in(carry1_c3[2]), .sum(sum2_c4[1]), .carry_out(carry2_c4[1]));
  mcdi_full_adder u_fa2_c5_0 (.a(sum1_c5[0]), .b(sum1_c5[1]), .carry_in(sum1_c5[2]), .sum(sum2_c5[0]), .carry_out(carry2_c5[0]));
  mcdi_full_adder u_fa2_c5_1 (.a(carry1_c4[0]), .b(carry1_c4[1]), .carry_in(carry1_c4[2]), .sum(sum2_c5[1]), .carry_out(carry2_c5[1]));
  mcdi_full_adder u_fa2_c6_0 (.a(sum1_c6[0]), .b(sum1_c6[1]), .carry_in(sum1_c6[2]), .sum(sum2_c6[0]), .carry_out(carry2_c6[0]));
  mcdi_full_adder u_fa2_c6_1 (.a(carry1_c5[0]), .b(carry1_c5[1]), .carry_in(carry1_c5[2]), .sum(sum2_c6[1]), .carry_out(carry2_c6[1]));
  mcdi_full_adder u_fa2_c7_0 (.a(sum1_c7[0]), .b(sum1_c7[1]), .carry_in(sum1_c7[2]), .sum(sum2_c7[0]), .carry_out(carry2_c7[0]));
  mcdi_full_adder u_fa2_c7_1 (.a(carry1_c6[0]), .b(carry1_c6[1]), .carry_in(carry1_c6[2]), .sum(sum2_c7[1]), .carry_out(carry2_c7[1]));
  mcdi_full_adder u_fa2_c8_0 (.a(carry1_c7[0]), .b(carry1_c7[1]), .carry_in(carry1_c7[2]), .sum(sum2_c8[0]), .carry_out(carry2_c8[0]));

  // stage 3, down to 3 rows
  mcdi_half_adder u_ha3_c0 (.a(sum2_c0[0]), .b(diff[48]), .sum(sum3[0]), .carry_out(carry3[0]));
  mcdi_full_adder u_fa3_c1 (.a(sum2_c1[0]), .b(sum2_c1[1]), .carry_in(carry2_c0[0]), .sum(sum3[1]), .carry_out(carry3[1]));
  mcdi_full_adder u_fa3_c2 (.a(sum2_c2[0]), .b(sum2_c2[1]), .carry_in(carry2_c1[0]), .sum(sum3[2]), .carry_out(carry3[2]));
  mcdi_full_adder u_fa3_c3 (.a(sum2_c3[0]), .b(sum2_c3[1]), .carry_in(carry2_c2[0]), .sum(sum3[3]), .carry_out(carry3[3]));
  mcdi_full_adder u_fa3_c4 (.a(sum2_c4[0]), .b(sum2_c4[1]), .carry_in(carry2_c3[0]), .sum(sum3[4]), .carry_out(carry3[4]));
  mcdi_full_adder u_fa3_c5 (.a(sum2_c5[0]), .b(sum2_c5[1]), .carry_in(carry2_c4[0]), .sum(sum3[5]), .carry_out(carry3[5]));
  mcdi_full_adder u_fa3_c6 (.a(sum2_c6[0]), .b(sum2_c6[1]), .carry_in(carry2_c5[0]), .sum(sum3[6]), .carry_out(carry3[6]));
  mcdi_full_adder u_fa3_c7 (.a(sum2_c7[0]), .b(sum2_c7[1]), .carry_in(carry2_c6[0]), .sum(sum3[7]), .carry_out(carry3[7]));
  mcdi_full_adder u_fa3_c8 (.a(sum2_c8[0]), .b(carry2_c7[0]), .carry_in(carry2_c7[1]), .sum(sum3[8]), .carry_out(carry3[8]));

  // stage 4, down to 2 rows
  mcdi_half_adder u_ha4_c0 (.a(sum3[0]), .b(diff[56]), .sum(sum4[0]), .carry_out(carry4[0]));
  mcdi_full_adder u_fa4_c1 (.a(sum3[1]), .b(carry3[0]), .carry_in(sum_in[1]), .sum(sum4[1]), .carry_out(carry4[1]));
  mcdi_full_adder u_fa4_c2 (.a(sum3[2]), .b(carry3[1]), .carry_in(carry2_c1[1]), .sum(sum4[2]), .carry_out(carry4[2]));
  mcdi_full_adder u_fa4_c3 (.a(sum3[3]), .b(carry3[2]), .carry_in(carry2_c2[1]), .sum(sum4[3]), .carry_out(carry4[3]));
  mcdi_full_adder u_fa4_c4 (.a(sum3[4]), .b(carry3[3]), .carry_in(carry2_c3[1]), .sum(sum4[4]), .carry_out(carry4[4]));
  mcdi_full_adder u_fa4_c5 (.a(sum3[5]), .b(carry3[4]), .carry_in(carry2_c4[1]), .sum(sum4[5]), .carry_out(carry4[5]));
  mcdi_full_adder u_fa4_c6 (.a(sum3[6]), .b(carry3[5]), .carry_in(carry2_c5[1]), .sum(sum4[6]), .carry_out(carry4[6]));
  mcdi_full_adder u_fa4_c7 (.a(sum3[7]), .b(carry3[6]), .carry_in(carry2_c6[1]), .sum(sum4[7]), .carry_out(carry4[7]));
  mcdi_full_adder u_fa4_c8 (.a(sum3[8]), .b(carry3[7]), .carry_in(sum_in[8]), .sum(sum4[8]), .carry_out(carry4[8]));
  mcdi_full_adder u_fa4_c9 (.a(carry3[8]), .b(carry2_c8[0]), .carry_in(sum_in[9]), .sum(sum4[9]), .carry_out(carry4[9]));

  // final rows
  assign row_a = {sum_in[12:11], carry4[9], sum4};
  assign row_b = {sum_in[10], carry4[8:0], sum_in[0]};

  assign sum_out = row_a + {2'b00, row_b};

endmodule
