s/assign dsp_valid = queue_valid_q\[0\] & {2{~discard & ~rst}};/assign dsp_valid = queue_valid_q[0] \& {2{~rst}};/
