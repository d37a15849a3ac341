package tone_bench_pkg;
  import tone_model_pkg::*;

  localparam realtime NEVER = 1.0e18;

  // One accepted pixel, waiting for both writer ports.
  class pixel_entry;
    longint   accept_cycle;
    realtime  accept_time;
    bit [47:0] pixel;
    bit       sof;
    bit       eol;
    int       number;
    int       frame;
    tone_params params[2];
    int       param_count;
    int       commit_group;     // frame that may or may not carry the token
    bit       evaluated;
    int       alternative_count;
    bit [31:0] expected[4][2];  // [alternative][port]
    int       param_of[4];
    int       lut_of[4];
    int       lut_group;
    bit       data_known;
    int       mask;
    longint   out_cycle[2];
  endclass

  // A LUT node write: pixels that read the node inside the window may
  // see either version.
  class lut_change;
    tone_lut old_version;
    tone_lut new_version;
    realtime start;
    realtime done;
    int      id;
    int      node[3];
  endclass

  // A COMMIT write and the life of its pending flag. The flag is surely set
  // from done to clear_min and surely clear after clear_max.
  class commit_record;
    realtime start;
    realtime done;
    realtime clear_min;
    realtime clear_max;
  endclass

  // An APB write whose effect lands somewhere between start and done.
  class write_window;
    realtime start;
    realtime done;
    int      old_value;
    int      new_value;
  endclass

  // Frame statistics a writer port.
  class frame_stats;
    longint first_cycle[2];
    longint last_cycle[2];
    int     outputs[2];
    int     inputs;
    bit     gapless;
    longint last_accept;
  endclass

endpackage
