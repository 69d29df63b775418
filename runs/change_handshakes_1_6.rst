Handshake repair of revision B on the spares of base S
======================================================

Release 1.6 keeps both halves of the control transfer and of the counter
refresh in step across a reset of one domain alone, in revision B, and makes
the repair part of revision B's metal-only change on base S. The trials below
ran on the development build, and the deciding run of release 1.6 rebuilt the
last one (run record "Sign-off of release 1.6").

Fault
-----

In ``ilb_apb_regs`` each domain's reset cleared its own half of both
four-phase handshakes while the other half ran on.

- **Control transfer.** The core reset cleared ``control_ack`` and the
  core's request synchronizer and set ``control_wanted``, while the APB side
  raised a request with ``CTRL``'s value of that moment: the defaults at the
  end of an APB reset, or the old value when it saw ``control_wanted``
  during the core reset. Two edges after the release the core took that
  request. The first sector then ran on the default or old cap, and a
  ``CTRL`` write during the reset waited behind the stale transfer. With
  ``pclk`` stopped across the release, a transfer begun before it still
  reached the core.
- **Counter refresh.** The core reset cleared ``counter_request`` and the
  core's acknowledge synchronizer, so ``snapshot_load`` was 1 on every core
  edge of the reset while the APB side could still capture the snapshot.
  Gating the load with the reset alone left the same window right after the
  release, when the core's synchronizer reads the acknowledge low while the
  APB side still holds it high.

The four reset runs of revision B's bench, on revision B's handshakes before
the repair (``make bench-b-reset-cases``)::

    ERROR ctrl_power_up ...: the codewords of sector 0 retired as failed after 4 decodes, expected the cap of 2
    ERROR ctrl_core_reset ...: the codewords of sector 0 retired as failed after 2 decodes, expected the cap of 3
    ERROR ctrl_pclk_stopped ...: pass offered (det_ext_new 1) 9 cycles after rst_n rose, with pclk stopped
    ERROR snapshot_reset ...: u_snapshot.q changed under a capture 47 times in 60 short core resets

Repair
------

A receiver in reset holds its acknowledge high and reads the request high,
so after the release it takes only a request raised after it has sampled
the request low. The core, as the counters' sender, keeps its request and
snapshot through its reset and lowers the request only on the acknowledge.
The APB side's acknowledge synchronizer reads high in reset, and
``CTRL_PENDING`` reads the wanted flag in every transfer state (specification,
"Handshake repair"). Only revision B's RTL patch changes; ``rtl/`` stays
revision A.

Trials
------

**1. The snapshot's clock gate alone.** The change script gave the new
enable to ``u_snapshot``'s clock gate and not to the two copies that the
tree builder had made of it, so 41 of the snapshot's 72 registers still
loaded in reset. The equivalence flow's gate merge refused the netlist::

    merge_gate_copies: clone_1_u_apb_regs_u_snapshot_g_plain_u_gate_u_icg pin ENA comes from _22410_,
      and \u_apb_regs.u_snapshot.g_plain.u_gate.u_icg pin ENA from \u_apb_regs.snapshot_load_held

The script now moves every clock gate on the old enable.

**2. One proof against the RTL.** ``make equiv-b`` proved the routed
netlist against revision B's RTL with the hints of revision B's synthesis,
which recodes the handshake registers (``$_SDFF_PP1_`` and ``$_DFF_P_``
where base S, synthesized from revision A, has ``$_SDFF_PP0_``). It ended
INCONCLUSIVE after 15 minutes ("no relation between the registers was
found"), and a run with both resets named had decided nothing after 30
minutes and was stopped. Sign-off's own ``equiv`` and ``rtl`` checks passed
on the same netlist in 86 s and 105 s. ``make equiv-b`` now proves the
synthesized netlist against the RTL and the routed netlist against the
synthesized one, each EQUIVALENT within a minute.

**3. The change proof's first run.** With 397 points named, runs of the
same job listed 394 of them, or only the first, so the proof failed on
"named but equal" for registers that differ. The proof now repeats its
first run with the registers already shown to differ cut, until each named
one has differed (five rounds here), and a round that finds none new fails.

Result
------

The committed stage on the development build (``build/eco_b/change.log``)::

    eco: the snapshot's load drives 3 clock gates
    eco: CTRL_PENDING takes the wanted flag at _62535_
    eco: revision B: setup WNS 50.2 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
    eco: decoder port's lane endpoints (1667): setup 50.2 ps, hold 19.2 ps
    eco: the change touched 0 cells: 0 added, 0 resized, 0 moved, 0 removed; 579 nets routed again

==================================  ======================================
Figure                              Release 1.5 / release 1.6
==================================  ======================================
Spares used                         188 / 199 (the handshake repair: 7
                                    OR2x2, 1 AO21x2, 1 INVx2, 1 AOI21x1,
                                    1 AND2x2)
Kits used                           30 / 38
Largest distance, spare to a load   74.9 um / 74.9 um (handshakes at most
                                    15.7 um)
Nets routed again by the stage      538 / 579
Cells added, removed, resized,      0, 0, 0, 0 / 0, 0, 0, 0
moved
Registers whose next state changes  384 / 397 (``make change-proof``)
Reset runs of revision B's bench    4 fail / 4 pass
==================================  ======================================

Sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks passed on the
development build's netlist before the deciding run. The reset runs check
``CTRL_PENDING`` only at the first read after each release, and the snapshot
check is bound into the RTL and does not run on netlists. The APB reset
alone against a transfer or a capture in flight has no directed run, and
the reset runs at ``WQ_DEPTH`` 1 were run by hand only.
