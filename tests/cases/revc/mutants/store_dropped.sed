s/ctrl <= apb_pwdata\[2:0\];/ctrl <= {1'b0, apb_pwdata[1:0]};/
