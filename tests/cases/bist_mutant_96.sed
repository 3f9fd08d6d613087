s/end else if (!slice_seen\[i\] && timeout) begin/end else if (1'b1 \&\& timeout) begin/
