# IR drop at full MBIST activity: the base configuration with the bench's MBIST run as the power
# workload, timed in the mbist mode; make signoff runs it in full after the base configuration
include = ["signoff/exi.toml"]

[power]
workload = "test=mbist"
mode = "mbist"
