/pin("irq")/,/max_transition/ s/max_transition : [0-9.]*;/max_transition : 2.50740;/
