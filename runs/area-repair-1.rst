area-repair-1: release 1.7's layout on the RTL with the early read
==================================================================

We ran release 1.7's layout flow (``make area-layout``) on the repaired RTL of commit 46999c6, as a first step
to the part's new layout. The tree step ran at eight router threads, as the part is built, but it started from
the placement that CI's targets had built in the same work tree at four threads, so this is not the layout
that a clean build gives. It stopped in the tree step, at release 1.3's scan-chain check::

    lp_cts: mean clock arrival 223.4 ps at SS on estimated wires, target 221.9
    lp_cts: 3 clock buffers and gates on the next larger cell, mean clock arrival 221.8 ps
    Error: cts.tcl, 449 lp_cts: scan_out[3] is not fed by the chain's last flop u_mbist.mode_reg$_SDFF_PP0_; back
    from the port: port_buffer3993 (BUFx4f_ASAP7_75t_R) <- g_lane\[5\].u_lane.dispatch_valid$_SDFF_PP0_
    (SDFHx1_ASAP7_75t_R); its output feeds u_mbist.mode_reg$_SDFF_PP0_/QN, rebuffer2224/A

The check traces each chain from ``scan_in`` through flops and through the buffers and inverters between them,
and the trace of chain 3 ended at ``u_mbist.mode_reg``, whose output now feeds a repair buffer alone, while the
port is fed by a lane flop. The setup repair just before it rebuilt 605 cones of logic. A likely reading is that
a rebuilt cone took over part of the chain's way to the next scan input, so that the check no longer finds a
plain buffer path, but this was not confirmed: the stage writes no database when it stops. The same check
stopped one of release 1.7's trial layouts before (run area-1), and its cause was not traced then either.

To see past the stop, a scratch copy of the flow, outside the project, turned the error into a message and let
the stage finish. In the database it wrote, the memory test's mode register feeds ``u_mbist.state[0]``'s scan
input and the repair buffer, ``port_buffer3993`` buffers the lane flop's output to the lane's multiply clock
gate, and ``scan_out[3]`` has its own port buffer. So the crossing that the check saw no longer shows at the
end of the stage, and what the later steps of the stage did to it was not traced.

That placement had passed CI's floorplan, chain and tie-pair checks and the early sign-off run. The layout, its
sign-off and the IR work at the bump grid's worst phase are still to do.
