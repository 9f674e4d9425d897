/^ *- dec_ready + NET dec_ready/,/FIXED/s/FIXED ( \([0-9]*\) [0-9]* ) N ;/FIXED ( \1 42 ) S ;/
