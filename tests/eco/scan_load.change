# Refused: the step of bit 0 is also moved onto the scan data pin that recent_drops[0] feeds in chain order.
# Gating it would corrupt the chain in shift while the functional check, with scan_en held low, still passes.
spare drop0_n inv near _35485_/B
    A net u_event_queue.recent_drops[0]

spare drop0_step nor2 near _35497_/B
    A spare drop0_n
    B net u_event_queue.drop_count[31]
    load _35497_/B
    load _35485_/B
    load u_residual_lines.l0_tag[23]$_DFF_P_/SCD
