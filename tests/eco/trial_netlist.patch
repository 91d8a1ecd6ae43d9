# queue drain hold in det_out: advance may rise only while the queue is not draining

# draining, set by a full queue and held until the queue is down to two records
net u_det_out.draining
net drain_open
net drain_wait
cell u_det_out.draining$_DFF_PP0_ sdff D=drain_wait Q=u_det_out.draining CLK=@u_det_out.advance$_DFF_PP0_/CLK RESET_B=@u_det_out.advance$_DFF_PP0_/RESET_B
cell drain_open_gate aoi A1=u_det_out.draining A2=@u_det_out.valid[2]$_DFF_PP0_/Q B1=@u_det_out.valid[3]$_DFF_PP0_/Q Y=drain_open
cell drain_wait_gate inv A=drain_open Y=drain_wait

# advance held low while draining
net advance_room_n
net advance_next
cell advance_room_gate inv A=@u_det_out.advance$_DFF_PP0_/D Y=advance_room_n
cell advance_next_gate nor A=advance_room_n B=drain_wait Y=advance_next
move u_det_out.advance$_DFF_PP0_/D advance_next
