s/jump_allowed = ~core_chicken\[1\] & ~core_chicken\[2\];/jump_allowed = ~core_chicken[1];/
