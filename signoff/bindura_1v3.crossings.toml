# Crossings that release 1.3 adds to those of the earlier releases

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hi_lane.frame_count"]
to = ["u_core.g_hi_frame_sync*.u_sync.meta"]
modes = ["func"]
reason = "count of the frames started on HI, registered in Gray code on HI_CLK so that one bit changes per frame of at least three HI_CLK cycles, each bit taken into the core by a two-flop synchronizer; the host ingress compares it with the headers read to count the frames that a hi reset drops"
