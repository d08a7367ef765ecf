s/voltage_map("VDD", [0-9.]*);/voltage_map("VDD", 1.20);/
