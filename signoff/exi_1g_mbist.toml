# IR drop of the grade's layout at full MBIST activity, as signoff/exi_mbist.toml for release 2.0
include = ["signoff/exi_1g.toml"]

[power]
workload = "test=mbist"
mode = "mbist"
