s/tx_chicken <= ctrl;/tx_chicken <= {ctrl[2] \& core_up_sync, ctrl[1:0]};/
