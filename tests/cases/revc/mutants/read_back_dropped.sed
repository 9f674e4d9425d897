s/apb_prdata\[2:0\] = ctrl;/apb_prdata[1:0] = ctrl[1:0];/
