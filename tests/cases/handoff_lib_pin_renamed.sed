s/pin("irq")/pin("irq_n")/
