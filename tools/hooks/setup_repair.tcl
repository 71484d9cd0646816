# setup repair that sizes and buffers the cells of failing paths alone
repair_timing -setup -few_cells -setup_margin $::setup_repair_margin
