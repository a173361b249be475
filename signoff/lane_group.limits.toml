kind = "block"
kit = "asap7"
cells = 42000                 # twice the 21,000-cell estimate

[limits]
ir_drop_pct = 1.2             # of 3% a rail; the top has the other 1.8%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeram7_256x32 = 2.0 }   # assumed SRAM power

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 0.94117            # 1.0625 GHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0                # scan shift at 200 MHz
uncertainty_ns = [0.010, 0.030]

[[goal]]                       # outline at 53% starting utilization, set at RTL freeze
figure = "die_area_um2"
max = 27700
