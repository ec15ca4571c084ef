# IR drop of the ECO's layout at full MBIST activity, as signoff/exi_mbist.toml for release 2.0
include = ["signoff/exi_eco1.toml"]

[power]
workload = "test=mbist"
mode = "mbist"
