s/(jump\[0\] & jump_allowed & spare_two)/(jump[0] \& ~core_chicken[1] \& spare_two)/
