// Search port priority

module mf_search_priority (
  input  logic datapath_read,
  input  logic scrub_request,
  input  logic rebuild_request,
  output logic scrub_selected,
  output logic scrub_grant,
  output logic rebuild_grant
);

  // Pick the maintenance reader apart from the search loop
  // The choice between scrub and rebuild depends on registered requests only, so the loop drives just the last select.
  assign scrub_selected = scrub_request;

  // Grant what the datapath leaves
  assign scrub_grant = scrub_request && !datapath_read;
  assign rebuild_grant = rebuild_request && !scrub_request && !datapath_read;

endmodule
