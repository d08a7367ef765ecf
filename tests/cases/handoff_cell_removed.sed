0,/^ sg13g2_tiehi /{/^ sg13g2_tiehi /d}
