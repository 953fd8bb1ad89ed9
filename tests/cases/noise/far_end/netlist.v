module far_end (vic_in,
    agg_in);
 input vic_in;
 input agg_in;

 wire victim;
 wire victim_out;
 wire aggressor;
 wire aggressor_out;

 sg13g2_buf_16 victim_driver (.A(vic_in),
    .X(victim));
 sg13g2_inv_1 victim_receiver (.A(victim),
    .Y(victim_out));
 sg13g2_buf_16 aggressor_driver (.A(agg_in),
    .X(aggressor));
 sg13g2_inv_1 aggressor_receiver (.A(aggressor),
    .Y(aggressor_out));
endmodule
