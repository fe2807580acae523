// Reorder depth probe

module depth_probe #(
    parameter int DEPTH = 0
) ();

    initial $display("DEPTH reorder %0d", DEPTH);

endmodule

bind conflict_window depth_probe #(.DEPTH(REORDER_DEPTH)) u_depth_probe ();
