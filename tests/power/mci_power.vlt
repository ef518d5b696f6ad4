`verilator_config

// Only the device under test is traced, its cell instances included, since the power tool takes activity from the
// pins of each instance. The access counters bound into the macros are no part of it.
tracing_off -scope "*"
tracing_on -scope "*.bench.dut"
tracing_off -scope "*.power_access"
