# the partitions as hardened blocks: the abstracts that the top's layout was made with (each partition's
# routed abstract with its obstructions over the whole outline, abstract_lef.py), and the layouts and
# timing views from the build folders that [vars] names (slice_build, elig_build)
[[macro]]
name = "cta_slice"
lef = "build/flow/cta_top/lef/cta_slice.lef"
gds = "$slice_build/final.gds"
lib = { slow = "$slice_build/abstract/cta_slice_final_ss.lib", typical = "$slice_build/abstract/cta_slice_final_tt.lib", fast = "$slice_build/abstract/cta_slice_final_ff.lib" }

[[macro]]
name = "cta_elig"
lef = "build/flow/cta_top/lef/cta_elig.lef"
gds = "$elig_build/final.gds"
lib = { slow = "$elig_build/abstract/cta_elig_final_ss.lib", typical = "$elig_build/abstract/cta_elig_final_tt.lib", fast = "$elig_build/abstract/cta_elig_final_ff.lib" }
