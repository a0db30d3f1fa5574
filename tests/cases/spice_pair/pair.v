module pair (victim_in,
    aggressor_in,
    victim_out,
    aggressor_out);
 input victim_in;
 input aggressor_in;
 output victim_out;
 output aggressor_out;

 wire victim;
 wire aggressor;

 INVx1_ASAP7_75t_R u_victim_driver (.A(victim_in),
    .Y(victim));
 BUFx2_ASAP7_75t_R u_victim_load (.A(victim),
    .Y(victim_out));
 INVx2_ASAP7_75t_R u_aggressor_driver (.A(aggressor_in),
    .Y(aggressor));
 BUFx2_ASAP7_75t_R u_aggressor_load (.A(aggressor),
    .Y(aggressor_out));
endmodule
