// ENVIRONMENT
// The ingress's issue register and the configuration's flush request are cleared at every reset
// edge, and the core reset lasts at least two cycles.
logic environment;

assign environment = (!(core_rst && h1) || (!iss_valid && !flush_req)) &&
                     (!(h1 && !core_rst) || h2);

// RELATION
// The design (left) and the mutant (right) hold the same state but for two registers. The book
// register of F may differ while F is idle, and the pending flush only after the first edge of a
// reset. After a reset edge the design's slot, F and pending flush are clear.
logic related;
logic related_next;

assign related = (!f_valid_q || f_book_q == f_book_q_b) &&
                 (!h1 || !s_valid_q && !f_valid_q && !flush_pending_q) &&
                 (flush_pending_q == flush_pending_q_b || h1 && !h2);

assign related_next = &registers_same &&
                      (!a_f_valid_d || a_f_book_d == b_f_book_d) &&
                      (!core_rst || !a_s_valid_d && !a_f_valid_d && !a_flush_pending_d) &&
                      (a_flush_pending_d == b_flush_pending_d || core_rst && !h1);

// OBLIGATION
assign ok = !(environment && related) || (&outputs_same && &macros_same && related_next);
