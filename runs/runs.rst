Runs
====

One row per run that decided something. Setup is at the slow corner and hold at the fast
one, in ps. Area is the placed cells' area without fill, taps or macros. The clock tree row is
timed on placement estimates before any repair.

============================================  ==================  ======  =====  =====  ========  ===  =========
record                                        stage reached       WNS     TNS    hold   overflow  DRC  area, um2
============================================  ==================  ======  =====  =====  ========  ===  =========
``idp_part_macro_clock_pins.rst`` (re-hung)   clock tree          -112.4  -6849  -92.1
``idp_part_first_route.rst``                  finish, extracted   +31.6   0      +5.9   0         0    4,903
``idp_part_gated_clock_buffer.rst`` (before)  finish, extracted   +13.3   0      +6.5   0         0    4,893
``idp_part_gated_clock_buffer.rst`` (after)   finish, extracted   +27.3   0      +6.0   0         0    4,894
``idp_part_signoff_1.rst``                    sign-off            +29.8   0      +6.6   0         0    4,894
``idp_part_verdict_return.rst`` (first fix)   detailed placement  -32.3   -951
``idp_part_verdict_return.rst`` (final fix)   detailed placement  +42.0   0
``idp_part_signoff_2.rst``                    sign-off            +23.3   0      +7.2   0         0    4,906
``idp_top_southeast_feed.rst``                finish, extracted   +33.0   0      +10.3  3 edges   0    4,640
``idp_top_signoff_1.rst``                     sign-off            +7.8    0      +8.1   0         0    4,721
``idp_top_signoff_2.rst``                     sign-off            +7.8    0      +8.1   0         0    4,721
``idp_top_signoff_3.rst``                     sign-off            +43.1   0      +8.5   0         0    4,689
``idp_eco_stage_1.rst`` (partition, before)   route, extracted    +18.7   0      +5.2   0         0    4,906
``idp_eco_stage_1.rst`` (partition, after)    ECO, extracted      +18.7   0      +10.1  0         0    4,907
``idp_eco_stage_1.rst`` (top, rebuilt)        route, extracted    -8.0           +11.4  0         0
``idp_eco_stage_1.rst`` (top, after)          ECO, extracted      +13.0   0      +11.4  0         0    4,854
``idp_part_outline_3.rst`` (partition)        sign-off            +22.2   0      +2.4   0         0    4,932
``idp_part_outline_3.rst`` (top)              sign-off            +31.3   0      +9.1   2 edges   0    4,928
``idp_signoff_4.rst`` (partition)             sign-off            +22.2   0      +7.3   0         0    4,932
``idp_signoff_4.rst`` (top)                   sign-off            +45.1   0      +9.9   2 edges   0    4,767
``release_1.rst`` (partition)                 release             +22.2   0      +7.3   0         0    4,932
``release_1.rst`` (top)                       release             +45.1   0      +9.9   2 edges   0    4,767
``idp_top_patch_1.rst`` (patch stage)         patch, extracted    +38.7   0      +10.1            0    4,770
``idp_top_patch_1.rst`` (top)                 sign-off            +43.5   0      +9.9   2 edges   0    4,770
``release_1_1.rst`` (partition)               release             +22.2   0      +7.3   0         0    4,932
``release_1_1.rst`` (top)                     release             +43.5   0      +9.9   2 edges   0    4,770
``idp_top_handoff_models.rst`` (old models)   sign-off slack      +43.5   0      +9.9
``idp_top_handoff_models.rst`` (new models)   sign-off slack      +43.5   0      +9.9
``idp_part_port_hold.rst`` (ECO stage)        ECO, extracted      +21.6   0      +10.1  0         0    4,935
``idp_part_port_hold.rst`` (partition)        sign-off slack      +21.3   0      +9.5
``release_1_2.rst`` (partition)               release             +34.5   0      +8.3   0         0    4,931
``release_1_2.rst`` (top)                     release             +55.2   0      +6.9   1 edge    0    4,894
``idp_top_metal_eco.rst`` (base, rebuilt)     finish, extracted   +47.1   0      +10.3  1 edge    0    4,894
``idp_top_metal_eco.rst`` (metal ECO)         ECO, extracted      +47.1   0      +10.3  1 edge    0    4,894
``release_1_3.rst`` (partition)               release             +34.5   0      +8.3   0         0    4,931
``release_1_3.rst`` (top)                     release             +55.2   0      +6.9   1 edge    0    4,894
``idp_1g2_layouts.rst`` (part, first)         sign-off            +21.0   0      +7.8   2 edges   0    4,878
``idp_1g2_layouts.rst`` (part, final)         sign-off            +31.1   0      +7.9   2 edges   0    4,874
``idp_1g2_layouts.rst`` (top, first)          ECO, extracted      +17.9   0      +11.1  2 edges   0    4,855
``idp_1g2_layouts.rst`` (top, M8 only)        sign-off            +18.2   0      +6.3   2 edges   0    4,713
``idp_1g2_layouts.rst`` (top, final)          sign-off            +19.5   0      +6.7   2 edges   0    4,779
``idp_1g2_layouts.rst`` (part, send 560 ps)   sign-off            +14.6   0      +8.6   2 edges   0    4,929
``idp_1g2_layouts.rst`` (part, halo 0.9 um)   sign-off            +27.3   0      +9.0   2 edges   0    4,930
``idp_1g2_layouts.rst`` (top, spares 18.5)    sign-off            +6.8    0      +8.7   2 edges   0    4,873
``idp_1g2_layouts.rst`` (top, spares 17.0)    sign-off            +11.4   0      +9.9   2 edges   0    4,882
``release_1_4.rst`` (1.2 GHz partition)       release (fails)     +27.3   0      +9.0   2 edges   0    4,930
``release_1_4.rst`` (1.2 GHz top)             release (fails)     +11.4   0      +9.9   2 edges   0    4,882
``idp_1g2_macro_clocks.rst`` (partition)      sign-off            +30.3   0      +7.2   not read  0    4,916
``idp_1g2_macro_clocks.rst`` (top)            sign-off            +26.1   0      +10.2  not read  0    4,765
``idp_reset_mends.rst`` (1.0 GHz top)         global placement    -2114   -3276
``idp_reset_mends.rst`` (1.0 GHz top)         sign-off            +29.3   0      +10.4  not read  0    5,103
``idp_reset_mends.rst`` (1.2 GHz top)         sign-off (OPEN)     +14.2   0      +9.8   not read  0    4,786
``release_1_5.rst`` (1.0 GHz partition)       sign-off            +34.5   0      +8.3   not read  0    4,931
``release_1_5.rst`` (1.0 GHz top)             sign-off            +29.3   0      +10.4  not read  0    5,103
============================================  ==================  ======  =====  =====  ========  ===  =========
