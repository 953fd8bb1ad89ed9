module unknown_receiver (in, out);
 input in;
 output out;

 wire mid;

 sg13g2_inv_1 first (.A(in),
    .Y(mid));
 sg13g2_inv_9 second (.A(mid),
    .Y(out));
endmodule
