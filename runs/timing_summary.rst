================
Timing summaries
================

Each section is written by scripts/timing_summary.py from one sign-off run's report
(build/signoff/NAME/report.json) and names the commit whose layout the run judged.

The release run of 1798ba0 (runs/release.rst) comes first, then the earlier runs.

ccs_aligner, sign-off of 1798ba0 (release run)
----------------------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict PASS (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  =======  =====
Mode   Corner  Setup    Hold
=====  ======  =======  =====
func   SS      +27.8    +26.8
func   TT      +198.9   +18.0
func   FF      +252.6   +8.2
shift  SS      +8851.8  +26.8
shift  TT      +9022.9  +18.0
shift  FF      +9076.6  +8.2
=====  ======  =======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  418.7            312.2  252.7
========  ===============  =====  =====

Register clock skew 69.1 ps, port skew 23.6 ps, clock slew 53.8 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.023562 ns (at most 0.0588), u_candidate_scorer/g_lane[0].u_lane/maxima[26]$_DFF_P_/CLK at 0.3951, mean 0.4187; 0 of 221 port registers over
- slew/func/TT: pass, 53.849 ps (at most 60), u_band_array.g_pair[1].u_pair/compute_match[12]$_SDFF_PP0_/CLK; 0 of 10045 pins over
- port_skew/func/TT/core_clk: pass, 0.017489 ns (at most 0.0588), rst$_DFF_P_/CLK at 0.3297, mean 0.3122; 0 of 221 port registers over
- port_skew/func/FF/core_clk: pass, 0.014661 ns (at most 0.0588), rst$_DFF_P_/CLK at 0.2673, mean 0.2527; 0 of 221 port registers over

- output_setup/func/SS: pass, 0.11607 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/SS: pass, 0.090965 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/func/TT: pass, 0.20475 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/TT: pass, 0.061773 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/func/FF: pass, 0.25255 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/FF: pass, 0.044323 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]
- output_setup/shift/SS: pass, 8.9401 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/SS: pass, 0.090965 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/shift/TT: pass, 9.0288 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/TT: pass, 0.061773 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/shift/FF: pass, 9.0766 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/FF: pass, 0.044323 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]

ccs_engine, sign-off of 1798ba0 (release run)
---------------------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict PASS (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +40.1   +31.6
func   TT      +176.9  +24.4
func   FF      +227.1  +15.9
shift  SS      +633.8  +31.6
shift  TT      +695.2  +24.4
shift  FF      +728.8  +15.9
=====  ======  ======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  577.9            435.1  352.7
res_clk   95.4             70.3   56.2
========  ===============  =====  =====

Register clock skew 68.5 ps, port skew 31.2 ps, clock slew 40.7 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.031172 ns (at most 0.0588), u_score_combiner/bank_word[151]$_DFFE_PP_/CLK at 0.5467, mean 0.5779; 0 of 78 port registers over
- port_skew/func/SS/res_clk: pass, 0.0030492 ns (at most 0.04165), u_register_slice/entry[0][9]$_DFFE_PP_/CLK at 0.09237, mean 0.09542; 0 of 151 port registers over
- slew/func/TT: pass, 40.686 ps (at most 60), u_link_receiver/capture_data[14]$_DFF_P_/CLK; 0 of 5471 pins over
- port_skew/func/TT/core_clk: pass, 0.01938 ns (at most 0.0588), u_link_receiver/capture_data[14]$_DFF_P_/CLK at 0.4545, mean 0.4351; 0 of 78 port registers over
- port_skew/func/TT/res_clk: pass, 0.0032365 ns (at most 0.04165), u_register_slice/entry[0][9]$_DFFE_PP_/CLK at 0.06703, mean 0.07026; 0 of 151 port registers over
- port_skew/func/FF/core_clk: pass, 0.019536 ns (at most 0.0588), u_link_receiver/capture_data[14]$_DFF_P_/CLK at 0.3723, mean 0.3527; 0 of 78 port registers over
- port_skew/func/FF/res_clk: pass, 0.0033808 ns (at most 0.04165), u_register_slice/entry[0][9]$_DFFE_PP_/CLK at 0.05278, mean 0.05616; 0 of 151 port registers over

- output_setup/func/SS: pass, 0.082386 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/func/SS: pass, 0.12796 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/func/TT: pass, 0.17686 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[44]
- output_hold/func/TT: pass, 0.092638 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/func/FF: pass, 0.22706 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[44]
- output_hold/func/FF: pass, 0.071832 ns (at least 0), u_register_slice/entry[0][2]$_DFFE_PP_/QN to cns_tdata[2]
- output_setup/shift/SS: pass, 5.3764 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/SS: pass, 0.12796 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/TT: pass, 5.5029 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/TT: pass, 0.092638 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/FF: pass, 5.5604 ns (at least 0), u_aligner0/scan_out[7] to scan_out[7]
- output_hold/shift/FF: pass, 0.071832 ns (at least 0), u_register_slice/entry[0][2]$_DFFE_PP_/QN to cns_tdata[2]

ccs_engine_eco, sign-off of 1798ba0 (release run)
-------------------------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict PASS (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +37.8   +33.0
func   TT      +176.9  +24.0
func   FF      +227.1  +15.8
shift  SS      +633.8  +33.0
shift  TT      +695.2  +24.0
shift  FF      +728.8  +15.8
=====  ======  ======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  578.8            435.8  353.3
res_clk   95.4             70.3   56.2
========  ===============  =====  =====

Register clock skew 68.0 ps, port skew 30.6 ps, clock slew 40.7 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.030555 ns (at most 0.0588), u_score_combiner/bank_word[151]$_DFFE_PP_/CLK at 0.5482, mean 0.5788; 0 of 78 port registers over
- port_skew/func/SS/res_clk: pass, 0.0030641 ns (at most 0.04165), u_register_slice/entry[0][9]$_DFFE_PP_/CLK at 0.09236, mean 0.09543; 0 of 151 port registers over
- slew/func/TT: pass, 40.653 ps (at most 60), u_link_receiver/capture_data[14]$_DFF_P_/CLK; 0 of 5471 pins over
- port_skew/func/TT/core_clk: pass, 0.01957 ns (at most 0.0588), u_link_receiver/capture_data[14]$_DFF_P_/CLK at 0.4553, mean 0.4358; 0 of 78 port registers over
- port_skew/func/TT/res_clk: pass, 0.0032527 ns (at most 0.04165), u_register_slice/entry[0][9]$_DFFE_PP_/CLK at 0.06701, mean 0.07027; 0 of 151 port registers over
- port_skew/func/FF/core_clk: pass, 0.019723 ns (at most 0.0588), u_link_receiver/capture_data[14]$_DFF_P_/CLK at 0.373, mean 0.3533; 0 of 78 port registers over
- port_skew/func/FF/res_clk: pass, 0.0033987 ns (at most 0.04165), u_register_slice/entry[0][9]$_DFFE_PP_/CLK at 0.05277, mean 0.05617; 0 of 151 port registers over

- output_setup/func/SS: pass, 0.08309 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[44]
- output_hold/func/SS: pass, 0.12909 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/func/TT: pass, 0.17686 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[44]
- output_hold/func/TT: pass, 0.093217 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/func/FF: pass, 0.22706 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[44]
- output_hold/func/FF: pass, 0.071856 ns (at least 0), u_register_slice/entry[0][2]$_DFFE_PP_/QN to cns_tdata[2]
- output_setup/shift/SS: pass, 5.3805 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/SS: pass, 0.12909 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/TT: pass, 5.5057 ns (at least 0), u_aligner0/scan_out[7] to scan_out[7]
- output_hold/shift/TT: pass, 0.093217 ns (at least 0), u_score_combiner/score[259]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/FF: pass, 5.5618 ns (at least 0), u_aligner0/scan_out[7] to scan_out[7]
- output_hold/shift/FF: pass, 0.071856 ns (at least 0), u_register_slice/entry[0][2]$_DFFE_PP_/QN to cns_tdata[2]

ccs_engine_eco, sign-off of 3172038
-----------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict PASS (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +24.5   +27.1
func   TT      +190.3  +23.1
func   FF      +243.0  +14.3
shift  SS      +625.8  +27.1
shift  TT      +689.1  +23.1
shift  FF      +723.8  +14.3
=====  ======  ======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  580.6            436.9  353.6
res_clk   97.0             71.7   57.4
========  ===============  =====  =====

Register clock skew 56.0 ps, port skew 17.5 ps, clock slew 48.9 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.017497 ns (at most 0.0588), u_link_receiver/capture_data[3]$_DFF_P_/CLK at 0.5631, mean 0.5806; 0 of 79 port registers over
- port_skew/func/SS/res_clk: pass, 0.0035438 ns (at most 0.04165), u_register_slice/entry[0][2]$_DFFE_PP_/CLK at 0.09349, mean 0.09703; 0 of 152 port registers over
- slew/func/TT: pass, 48.908 ps (at most 60), u_template_sequencer/ring[0][380]$_DFFE_PP_/CLK; 0 of 5471 pins over
- port_skew/func/TT/core_clk: pass, 0.013949 ns (at most 0.0588), u_link_receiver/capture_data[23]$_DFF_P_/CLK at 0.4508, mean 0.4369; 0 of 79 port registers over
- port_skew/func/TT/res_clk: pass, 0.0037112 ns (at most 0.04165), u_register_slice/entry[0][2]$_DFFE_PP_/CLK at 0.06795, mean 0.07166; 0 of 152 port registers over
- port_skew/func/FF/core_clk: pass, 0.013312 ns (at most 0.0588), u_link_receiver/capture_data[23]$_DFF_P_/CLK at 0.367, mean 0.3536; 0 of 79 port registers over
- port_skew/func/FF/res_clk: pass, 0.0038591 ns (at most 0.04165), u_register_slice/entry[0][2]$_DFFE_PP_/CLK at 0.05354, mean 0.0574; 0 of 152 port registers over

- output_setup/func/SS: pass, 0.07795 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/func/SS: pass, 0.11922 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/func/TT: pass, 0.1903 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[58]
- output_hold/func/TT: pass, 0.08684 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/func/FF: pass, 0.24298 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[36]
- output_hold/func/FF: pass, 0.068389 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/SS: pass, 5.372 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/SS: pass, 0.11922 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/TT: pass, 5.4935 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/TT: pass, 0.08684 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/FF: pass, 5.5574 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/FF: pass, 0.068389 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]

ccs_engine, sign-off of cf05781
-------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict PASS (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  ======  =====
Mode   Corner  Setup   Hold
=====  ======  ======  =====
func   SS      +25.0   +27.0
func   TT      +168.0  +23.0
func   FF      +218.0  +14.2
shift  SS      +625.8  +27.0
shift  TT      +689.1  +23.0
shift  FF      +723.8  +14.2
=====  ======  ======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  579.4            435.9  352.8
res_clk   97.0             71.7   57.4
========  ===============  =====  =====

Register clock skew 57.5 ps, port skew 17.4 ps, clock slew 48.5 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.017368 ns (at most 0.0588), u_link_receiver/capture_data[3]$_DFF_P_/CLK at 0.562, mean 0.5794; 0 of 79 port registers over
- port_skew/func/SS/res_clk: pass, 0.0035488 ns (at most 0.04165), u_register_slice/entry[0][2]$_DFFE_PP_/CLK at 0.0935, mean 0.09705; 0 of 152 port registers over
- slew/func/TT: pass, 48.536 ps (at most 60), u_template_sequencer/ring[0][380]$_DFFE_PP_/CLK; 0 of 5471 pins over
- port_skew/func/TT/core_clk: pass, 0.014091 ns (at most 0.0588), u_link_receiver/capture_data[23]$_DFF_P_/CLK at 0.45, mean 0.4359; 0 of 79 port registers over
- port_skew/func/TT/res_clk: pass, 0.0037139 ns (at most 0.04165), u_register_slice/entry[0][2]$_DFFE_PP_/CLK at 0.06794, mean 0.07166; 0 of 152 port registers over
- port_skew/func/FF/core_clk: pass, 0.013447 ns (at most 0.0588), u_link_receiver/capture_data[23]$_DFF_P_/CLK at 0.3662, mean 0.3528; 0 of 79 port registers over
- port_skew/func/FF/res_clk: pass, 0.0038608 ns (at most 0.04165), u_register_slice/entry[0][2]$_DFFE_PP_/CLK at 0.05354, mean 0.0574; 0 of 152 port registers over

- output_setup/func/SS: pass, 0.075804 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/func/SS: pass, 0.11899 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/func/TT: pass, 0.19031 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[58]
- output_hold/func/TT: pass, 0.087057 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/func/FF: pass, 0.24298 ns (at least 0), u_register_slice/read_index$_SDFFE_PN0P_/QN to cns_tdata[36]
- output_hold/func/FF: pass, 0.068548 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/SS: pass, 5.3698 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/SS: pass, 0.11899 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/TT: pass, 5.4922 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/TT: pass, 0.087057 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]
- output_setup/shift/FF: pass, 5.5562 ns (at least 0), u_aligner0/scan_out[6] to scan_out[6]
- output_hold/shift/FF: pass, 0.068548 ns (at least 0), u_score_combiner/score[271]$_DFF_P_/QN to scan_out[33]

ccs_aligner, sign-off of 9816fbb
--------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict PASS (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  =======  =====
Mode   Corner  Setup    Hold
=====  ======  =======  =====
func   SS      +27.8    +26.8
func   TT      +198.9   +18.0
func   FF      +252.6   +8.2
shift  SS      +8851.8  +26.8
shift  TT      +9022.9  +18.0
shift  FF      +9076.6  +8.2
=====  ======  =======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  418.7            312.2  252.7
========  ===============  =====  =====

Register clock skew 69.1 ps, port skew 23.6 ps, clock slew 53.8 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.023562 ns (at most 0.0588), u_candidate_scorer/g_lane[0].u_lane/maxima[26]$_DFF_P_/CLK at 0.3951, mean 0.4187; 0 of 221 port registers over
- slew/func/TT: pass, 53.849 ps (at most 60), u_band_array.g_pair[1].u_pair/compute_match[12]$_SDFF_PP0_/CLK; 0 of 10045 pins over
- port_skew/func/TT/core_clk: pass, 0.017489 ns (at most 0.0588), rst$_DFF_P_/CLK at 0.3297, mean 0.3122; 0 of 221 port registers over
- port_skew/func/FF/core_clk: pass, 0.014661 ns (at most 0.0588), rst$_DFF_P_/CLK at 0.2673, mean 0.2527; 0 of 221 port registers over

- output_setup/func/SS: pass, 0.11607 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/SS: pass, 0.090965 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/func/TT: pass, 0.20475 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/TT: pass, 0.061773 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/func/FF: pass, 0.25255 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/FF: pass, 0.044323 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]
- output_setup/shift/SS: pass, 8.9401 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/SS: pass, 0.090965 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/shift/TT: pass, 9.0288 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/TT: pass, 0.061773 ns (at least 0), scr_score[55]$_DFF_P_/QN to scr_score[55]
- output_setup/shift/FF: pass, 9.0766 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/FF: pass, 0.044323 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]

ccs_aligner, sign-off of e85fc4e
--------------------------------

Written by scripts/timing_summary.py from the run's report. Verdict FAIL (signoff 1.6d). Slack in ps, the worst path of each mode and corner.

=====  ======  =======  =====
Mode   Corner  Setup    Hold
=====  ======  =======  =====
func   SS      +28.1    +26.3
func   TT      +200.8   +10.9
func   FF      +250.6   -3.1
shift  SS      +8852.1  +26.3
shift  TT      +9024.8  +10.9
shift  FF      +9074.6  -3.1
=====  ======  =======  =====

========  ===============  =====  =====
Clock     Mean arrival SS  TT     FF
========  ===============  =====  =====
core_clk  418.4            312.0  252.6
========  ===============  =====  =====

Register clock skew 52.8 ps, port skew 23.5 ps, clock slew 70.4 ps (worst of the clocks check).

- port_skew/func/SS/core_clk: pass, 0.023482 ns (at most 0.0588), u_candidate_scorer/g_lane[0].u_lane/maxima[26]$_DFF_P_/CLK at 0.3949, mean 0.4184; 0 of 221 port registers over
- slew/func/TT: fail, 70.361 ps (at most 60), u_forward_store/g_macro[0].g_field[5].g_staged.write_stage[0]$_DFF_P_/CLK; 1 of 10045 pins over
- port_skew/func/TT/core_clk: pass, 0.017523 ns (at most 0.0588), rst$_DFF_P_/CLK at 0.3296, mean 0.312; 0 of 221 port registers over
- port_skew/func/FF/core_clk: pass, 0.014682 ns (at most 0.0588), rst$_DFF_P_/CLK at 0.2673, mean 0.2526; 0 of 221 port registers over

- output_setup/func/SS: pass, 0.11471 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/SS: pass, 0.090486 ns (at least 0), scr_score[56]$_DFF_P_/QN to scr_score[56]
- output_setup/func/TT: pass, 0.20346 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/TT: pass, 0.061168 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]
- output_setup/func/FF: pass, 0.25063 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/func/FF: pass, 0.043102 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]
- output_setup/shift/SS: pass, 8.9387 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/SS: pass, 0.090486 ns (at least 0), scr_score[56]$_DFF_P_/QN to scr_score[56]
- output_setup/shift/TT: pass, 9.0275 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/TT: pass, 0.061168 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]
- output_setup/shift/FF: pass, 9.0746 ns (at least 0), u_band_array.g_pair[8].u_pair/compute_cell$_DFF_P_/QN to scan_out[6]
- output_hold/shift/FF: pass, 0.043102 ns (at least 0), scr_score[33]$_DFF_P_/QN to scr_score[33]
