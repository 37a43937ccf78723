# ----------------------------------------------------------------------------
# equivalence.ys
# Induction of the control cut against its mutated copy
# ----------------------------------------------------------------------------

read_slang evm_pkg.sv evm_obs_in.sv evm_ctrl.sv evm_ctrl_mutant.sv control_cut_gold.sv control_cut_gate.sv --top control_cut_gold --top control_cut_gate
proc
opt_clean
async2sync
dffunmap
miter -equiv -flatten -make_outputs control_cut_gold control_cut_gate miter
hierarchy -top miter

# Plain equivalence of the outputs is not inductive, since the step may
# start the two copies in different states. Every register of the cut is
# therefore proved equal as well.
sat -verify -tempinduct -prove trigger 0 \
    -prove gold.u_ctrl.active_set_q gate.u_ctrl.active_set_q \
    -prove gold.u_ctrl.align_error_q gate.u_ctrl.align_error_q \
    -prove gold.u_ctrl.arm_request_q gate.u_ctrl.arm_request_q \
    -prove gold.u_ctrl.clear_request_q gate.u_ctrl.clear_request_q \
    -prove gold.u_ctrl.clear_start_q gate.u_ctrl.clear_start_q \
    -prove gold.u_ctrl.corr_threshold_q gate.u_ctrl.corr_threshold_q \
    -prove gold.u_ctrl.disarm_request_q gate.u_ctrl.disarm_request_q \
    -prove gold.u_ctrl.disarmed_q gate.u_ctrl.disarmed_q \
    -prove gold.u_ctrl.discard_count_q gate.u_ctrl.discard_count_q \
    -prove gold.u_ctrl.dmrs_handed_q gate.u_ctrl.dmrs_handed_q \
    -prove gold.u_ctrl.dmrs_wait_q gate.u_ctrl.dmrs_wait_q \
    -prove gold.u_ctrl.energy_threshold_q gate.u_ctrl.energy_threshold_q \
    -prove gold.u_ctrl.layer_disable_q gate.u_ctrl.layer_disable_q \
    -prove gold.u_ctrl.reference_flush_q gate.u_ctrl.reference_flush_q \
    -prove gold.u_ctrl.recovering_q gate.u_ctrl.recovering_q \
    -prove gold.u_ctrl.reference_seek_q gate.u_ctrl.reference_seek_q \
    -prove gold.u_ctrl.reference_recover_q gate.u_ctrl.reference_recover_q \
    -prove gold.u_ctrl.gains_valid_q gate.u_ctrl.gains_valid_q \
    -prove gold.u_ctrl.state_q gate.u_ctrl.state_q \
    -prove gold.u_ctrl.status_q gate.u_ctrl.status_q \
    -prove gold.u_ctrl.swap_done_q gate.u_ctrl.swap_done_q \
    -prove gold.u_ctrl.swap_request_q gate.u_ctrl.swap_request_q \
    -prove gold.u_ctrl.yshift_q gate.u_ctrl.yshift_q \
    -prove gold.u_obs_in.beat_dmrs_q gate.u_obs_in.beat_dmrs_q \
    -prove gold.u_obs_in.beat_error_q gate.u_obs_in.beat_error_q \
    -prove gold.u_obs_in.beat_first_q gate.u_obs_in.beat_first_q \
    -prove gold.u_obs_in.beat_last_q gate.u_obs_in.beat_last_q \
    -prove gold.u_obs_in.beat_sample_q gate.u_obs_in.beat_sample_q \
    -prove gold.u_obs_in.beat_valid_q gate.u_obs_in.beat_valid_q \
    -prove gold.u_obs_in.discarded_q gate.u_obs_in.discarded_q \
    -prove gold.u_obs_in.idle_q gate.u_obs_in.idle_q \
    -prove gold.u_obs_in.settle_q gate.u_obs_in.settle_q \
    -prove gold.u_obs_in.taken_q gate.u_obs_in.taken_q \
    -prove gold.u_obs_in.ready_q gate.u_obs_in.ready_q \
    -prove gold.u_obs_in.skid_flags_q gate.u_obs_in.skid_flags_q \
    -prove gold.u_obs_in.skid_sample_q gate.u_obs_in.skid_sample_q \
    -prove gold.u_obs_in.skid_valid_q gate.u_obs_in.skid_valid_q \
    -set-init-zero -seq 1 -maxsteps 12 miter
