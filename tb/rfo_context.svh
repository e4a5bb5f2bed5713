// Model settings and facts shared by every set

class rfo_context;
  longint now;
  int timeout;
  bit hint_en;
  int tracker_entries;
  int others_live_min;
  int others_live_max;
  int others_hint_min;
  int others_hint_max;
  int serial;
  int release_slack;
  int debug_set;

  function new();
    now = 0;
    timeout = 'h400;
    hint_en = 1;
    tracker_entries = 0;
    others_live_min = 0;
    others_live_max = 0;
    others_hint_min = 0;
    others_hint_max = 0;
    serial = 0;
    release_slack = 80;
    debug_set = -1;
  endfunction

  // Range of tracker sizes still possible
  function int entries_low();
    return tracker_entries > 0 ? tracker_entries : 24;
  endfunction

  function int entries_high();
    return tracker_entries > 0 ? tracker_entries : 48;
  endfunction
endclass
