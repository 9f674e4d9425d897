s/ctrl <= 3'b000;/ctrl <= 3'b100;/
