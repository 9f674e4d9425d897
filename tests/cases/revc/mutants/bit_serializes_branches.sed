s/serialize_ok = ~core_chicken\[1\] |/serialize_ok = ~(core_chicken[1] | core_chicken[2]) |/
