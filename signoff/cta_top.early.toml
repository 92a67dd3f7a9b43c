# before the partitions are routed: their ports come from the RTL and their paths are not timed
[[macro]]
name = "cta_slice"

[[macro]]
name = "cta_elig"
