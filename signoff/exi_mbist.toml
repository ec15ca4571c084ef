# IR drop at full MBIST activity: the base configuration with the bench's MBIST run as the power
# workload, timed in the mbist mode. Run as signoff run signoff/exi_mbist.toml --only power,ir
include = ["signoff/exi.toml"]

[power]
workload = "test=mbist"
mode = "mbist"
