# Refused: 'beside' is no word of the change file, so the line cannot be read.
spare drop0_n inv near _35485_/B
    A net u_event_queue.recent_drops[0]

spare drop0_step nor2 beside _35497_/B
    A spare drop0_n
    B net u_event_queue.drop_count[31]
    load _35497_/B
    load _35485_/B
