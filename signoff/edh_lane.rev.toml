# ============================================================================
# edh_lane.rev.toml : lane partition, base revision, both grades
# ============================================================================

# A trial in another folder sets it with -D lane=...
[vars]
lane = "build/edh_lane"

[files]
synth = "$lane/1_synth.v"
odb   = "$lane/6_final.odb"
gds   = "$lane/6_final.gds"

# ----------------------------------------------------------------------------
# Lane comparison bench
# ----------------------------------------------------------------------------
# The restructured lane against the frozen plain-loop lane and a model, with
# table writes in every cycle phase. Only this bench can place a write on a
# given pixel, so it catches faults in the resolve loops and the forwarding.
[[extra_bench]]
top       = "edh_lane_bench_tb"
files     = ["ref/edh_presum_ref.sv", "ref/edh_resolve_ref.sv", "ref/edh_lane_ref.sv", "tests/lane_compare/edh_lane_bench_tb.sv"]
inc       = ["tests/lane_compare"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3 +write_percent=25", "+seed=4 +write_percent=25"]
