# coverage exclusions, each with the reason that no run of the bench reaches the code

[[coverage.exclude]]
module = "mcr_corr_feed"
text = ["end else if (request_row != ROW_BITS'(LANES_Y - 1)) begin", "end else if (response_row != ROW_BITS'(LANES_Y - 1)) begin"]
reason = "at LANES = 16 the lanes form one row (LANES_Y = 1), so request_row and response_row are loaded with 0 at fill_start, which equals LANES_Y - 1, and only this branch could change them; the step to a second shadow row exists for LANES = 32 and 64"

[[coverage.exclude]]
module = "mcr_corr_control"
text = ["default: begin"]
reason = "state is a six-value enum in three bits, reset to IDLE and only ever assigned named states, so the codes 6 and 7 that reach the default item never occur"

[[coverage.exclude]]
module = "mcr_fit_solver"
text = ["return (offset < 6'(NARROW_COUNT)) ? offset[3:0] : 4'd0;"]
reason = "narrow_index is called only from register_value under select < WIDE_COUNT + NARROW_COUNT with select >= WIDE_COUNT, so offset is always below NARROW_COUNT and the zero arm is never taken"
