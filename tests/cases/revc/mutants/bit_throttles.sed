s/throttle_ok = ~core_chicken\[0\] |/throttle_ok = ~(core_chicken[0] | core_chicken[2]) |/
