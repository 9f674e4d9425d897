s/^    traffic.jump_percent = 20;/    traffic.jump_percent = 0;/
s/^    traffic.jump_percent = 25;/    traffic.jump_percent = 0;/
/^    opened = model.jumps_opened\[0\];$/{n;s/apb_write(ADDR_CTRL, 0);/apb_write(ADDR_CTRL, 4);/}
