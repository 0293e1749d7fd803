# Constraints without the register interface clock

delete_clock [get_clocks axi_clk]
