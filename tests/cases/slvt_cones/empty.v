module cones (a,
    y);
 input a;
 output y;

 assign y = a;
endmodule
