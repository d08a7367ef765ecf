/pin("irq")/,/max_capacitance/ s/max_capacitance : [0-9.]*;/max_capacitance : 2.09528;/
