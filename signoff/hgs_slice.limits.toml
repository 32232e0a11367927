# bayberry-hgs slice: limits of the specification
kind = "block"
kit = "asap7"
cells = 140000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 2.0

[[goal]]
figure = "bench_records_per_kcycle"
min = 8000

[[goal]]
figure = "bench_restore_latency_cycles"
max = 12

[[goal]]
figure = "die_area_um2"
max = 34942
