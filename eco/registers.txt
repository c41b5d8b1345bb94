u_bist.state*
u_bist.stopped*
u_bist.sram_bist_en*
u_estimator.g_channel[*].u_channel.u_engine_gate.u_cell
u_binder.bound_overflow*
u_binder.window_end[*][6]*
u_binder.window_end[*][7]*
u_binder.window_end[*][8]*
u_binder.window_end[*][9]*
u_binder.window_end[*][10]*
u_binder.window_end[*][11]*
u_binder.window_end[*][12]*
u_binder.window_end[*][13]*
u_binder.window_end[*][14]*
u_binder.window_end[*][15]*
ahb_hrdata[25]
