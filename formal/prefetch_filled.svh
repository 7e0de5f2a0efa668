// FILLED WINDOW
// While stage 3 holds a word from buffer 1 of velocity 1, the seven window chips from the offset on lie
// in filled slots of that buffer: two slots, or one when the window ends inside slot 0.
logic window_filled;

assign window_filled = !(orig.valid[3] && orig.active)
                       || orig.g_velocity[1].u_prefetch.filled[1] >= 3'd2
                       || orig.g_velocity[1].u_prefetch.filled[1] == 3'd1 && orig.g_velocity[1].offset <= 4'd9;
