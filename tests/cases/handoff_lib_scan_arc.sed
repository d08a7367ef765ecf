/pin("llr_in_data\[0\]")/,/^    }/ s/related_pin : "io_clk"/related_pin : "core_clk"/
