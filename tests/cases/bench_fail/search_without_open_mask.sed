s/written\[epoch\] = open_mask\[epoch\] & (/written[epoch] = (/
