# the partitions as hardened blocks, with their routed abstracts and timing views, from the build folders
# that [vars] names (slice_build, elig_build)
[[macro]]
name = "cta_slice"
lef = "$slice_build/abstract/cta_slice_final.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/abstract/cta_slice_final_ss.lib", typical = "$slice_build/abstract/cta_slice_final_tt.lib", fast = "$slice_build/abstract/cta_slice_final_ff.lib" }

[[macro]]
name = "cta_elig"
lef = "$elig_build/abstract/cta_elig_final.lef"
gds = "$elig_build/final.gds"
lib = { slow = "$elig_build/abstract/cta_elig_final_ss.lib", typical = "$elig_build/abstract/cta_elig_final_tt.lib", fast = "$elig_build/abstract/cta_elig_final_ff.lib" }
