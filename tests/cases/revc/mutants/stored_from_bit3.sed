s/ctrl <= apb_pwdata\[2:0\];/ctrl <= {apb_pwdata[3], apb_pwdata[1:0]};/
