s/tx_chicken <= ctrl;/tx_chicken <= {1'b0, ctrl[1:0]};/
