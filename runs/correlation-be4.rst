Flow against sign-off timing on one layout (correlation-be4)
============================================================

The flow's routed timing was compared endpoint by endpoint with sign-off's on
the same layout, be4-eco3 (run be4, commit fbf6240 with the working tree of
that run). scripts/correlate_timing.tcl times the routed database as the flow
does and writes every endpoint within 1.5 ns of zero; scripts/correlate_timing.py
matches them with the slack rows of sign-off's sta.tsv for the endpoints that
sign-off finds within 0.5 ns. A negative difference means that the flow is the
more pessimistic of the two.

Three versions of the flow's extraction were compared with the sign-off run of
be4-eco3:

.. list-table::
   :header-rows: 1

   * - Flow's extraction
     - func_a setup, slow (flow / sign-off, mean and max difference)
     - scan recovery, slow
     - Hold, fast
   * - Kit's rules, nominal capacitance (be3's flow, on be3)
     - -0.556 / -0.730, flow 0.17 kinder
     -
     -
   * - Capacitance scaled 1.12 and 0.88, platform layer values
     - -0.655 / -0.423, mean -0.217, max -0.290 (140 ends)
     - -0.716 / -0.813, mean +0.068, max +0.097 (18 ends)
     - +0.115 / +0.013, mean -0.015, max -0.193
   * - Scaled, and the kit's layer resistance
     - -0.748 / -0.423, mean -0.283, max -0.345
     - -0.889 / -0.813, mean -0.083, max -0.096
     - -0.002 / +0.013, mean -0.019, max -0.082

With the platform's values, the flow read the worst hold path 0.17 ns kinder
than sign-off (+0.185 ns against +0.013 ns, from u_linebuf.u_l1_b1.rdata_q[28]
to the scan input of g_layer[1].u_scaler.frac_y[12]). The platform's wire
model, which the flow sources for its estimates, writes its own values into the
technology layers: vias get 2.0 ohms where the kit's technology LEF gives 20,
the top vias a tenth of the kit's value, and the metals several times the
kit's sheet resistance. Extraction reads those layer values, and sign-off
builds its database from the kit's LEF. The clock-gate branches, which climb
through several vias to short leaf nets, were therefore too fast in the flow.
read_routed_modes (flow/settings.tcl) now gives every layer the kit's
resistance and capacitance before extraction. Restoring the capacitance
changed no figure, since extraction takes it from the rules.

With the kit's layer values the flow is the more pessimistic in every class:
by 0.02 ns on average in hold (0.08 at most), by 0.08 ns in scan recovery, and
by 0.28 ns on average in func_a setup. The setup difference grows along the
path, about 1 to 2% of each stage's delay, and the flow's extraction has 3 to 4%
more capacitance per net than sign-off's (median ratio 1.031 over 132,731 nets),
with its coupling capacitance kept where sign-off's SPEF gives most coupling
pairs as zero. Its cause in the extraction was not found. The flow's setup
figure is therefore an upper bound on the miss: a layout that meets setup in
the flow meets it in sign-off by about 0.2 ns more on paths of one core cycle.
The limits' uncertainty and OCV were not changed.
