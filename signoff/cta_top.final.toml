# the partitions as hardened blocks, with their routed abstracts and timing views
[[macro]]
name = "cta_slice"
lef = "build/flow/cta_slice/abstract/cta_slice_final.lef"
gds = "build/flow/cta_slice/final.gds"
lib = { slow = "build/flow/cta_slice/abstract/cta_slice_final_ss.lib", typical = "build/flow/cta_slice/abstract/cta_slice_final_tt.lib", fast = "build/flow/cta_slice/abstract/cta_slice_final_ff.lib" }

[[macro]]
name = "cta_elig"
lef = "build/flow/cta_elig/abstract/cta_elig_final.lef"
gds = "build/flow/cta_elig/final.gds"
lib = { slow = "build/flow/cta_elig/abstract/cta_elig_final_ss.lib", typical = "build/flow/cta_elig/abstract/cta_elig_final_tt.lib", fast = "build/flow/cta_elig/abstract/cta_elig_final_ff.lib" }
