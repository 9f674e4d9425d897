s/core_chicken <= tx_chicken;/core_chicken <= {1'b0, tx_chicken[1:0]};/
