s/^\( *- u_epoch_tables\.g_set\\\[0\\\]\.g_port\\\[2\\\]\.u_sram\.u_macro fakeregfile_64x64 + FIXED ( [0-9-]* [0-9-]* )\) FN ;/\1 N ;/
