module osf_top ();
endmodule
