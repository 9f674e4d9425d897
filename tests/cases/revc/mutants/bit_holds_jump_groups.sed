s/           & serialize_ok;/           \& serialize_ok\n           \& ~(core_chicken[2] \& (|jump));/
