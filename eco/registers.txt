u_bist.state*
u_bist.stopped*
u_bist.sram_bist_en*
u_estimator.g_channel[*].u_channel.u_engine_gate.u_cell
u_binder.bound_overflow*
u_binder.window_start*
u_binder.window_end*
u_binder.window_live*
u_binder.window_started*
u_pair_test.pending_threshold*
u_pair_test.pending_alpha*
ahb_hrdata[25]
u_binder.window_blank*
u_front.run_live*
u_front.run_open*
u_front.run_back*
u_front.run_ahead*
u_front.state_*
u_front.stretch_*
u_front.crowd_slot_*
u_front.crowd_start*
u_front.crowd_end*
u_front.crowd_live*
u_front.crowd_blank*
u_front.check_*
u_sum.pair_active*
u_sum.group_active*
u_sum.sum_active*
u_output.active_delay*
u_output.stage_checked*
u_output.stage_i[1]*
u_output.stage_q[1]*
u_output.stage_blank[1]*
u_front.crowd_y_channel*
