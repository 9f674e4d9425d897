s/\<dsp_ready\>/dsp_rdy/g
