# Crossings that release 1.4 adds to those of releases 1.0 to 1.2: the hi lane's two frame counts

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hi_lane.frame_count"]
to = ["u_core.g_hi_frame_sync*.u_sync.meta"]
modes = ["func"]
reason = "count of the frames that the hi lane takes, registered in Gray code on HI_CLK so that one bit changes per frame start, and starts lie at least two HI_CLK cycles (four CORE_CLK cycles) apart; each bit is taken into the core by a two-flop synchronizer, and the host ingress compares the count with the headers read to count the frames that a hi reset drops"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_hi_lane.ignored_count"]
to = ["u_core.g_hi_ignored_sync*.u_sync.meta"]
modes = ["func"]
reason = "count of the frames that start on HI while the hi lane takes none, registered in Gray code on HI_CLK so that one bit changes per frame start, at least two HI_CLK cycles apart; each bit is taken into the core by a two-flop synchronizer, and the host ingress adds each such frame to HOST_FRAME_ERRORS"
