s/^  assign take = (|dec_valid) & dec_ready;$/  logic ready_now;\n  assign take = (|dec_valid) \& ready_now;/
s/^  assign dec_ready = \(.*\);$/  assign ready_now = \1;\n  always_ff @(posedge clk) dec_ready <= ready_now;/
