s/(buffer_count != '0 || frame_state == FRAME_TAIL)/(buffer_count != '0)/
