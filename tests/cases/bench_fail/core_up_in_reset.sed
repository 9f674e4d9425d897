s/core_up <= 1'b0;/core_up <= 1'b1;/
