// Register requests from a host client over UDP
#pragma once

#include <map>
#include <string>

#include "export_port.h"

namespace tb {

class UdpBridge {
 public:
  ~UdpBridge();
  bool open(std::string* error);
  bool active() const { return socket_ >= 0; }
  int port() const { return port_; }
  Time next_time() const { return next_poll_; }
  void poll(Time now, RegisterClient& client);
  void response(const Bytes& payload, Time now);
  void observe_reboot(Time now, bool reboot_n);

  // reset_n as the reboot drives it
  Time reset_next() const { return reset_edges_[0] < reset_edges_[1] ? reset_edges_[0] : reset_edges_[1]; }
  bool reset_fire(Time now);

  Time end() const { return end_; }
  bool postpone(Time end);
  void drop_answer(int page, int request) {
    drop_page_ = page;
    drop_request_ = request;
  }

  Time start = 250 * US;
  Time linger = 100 * US;
  Time after_end = 400 * US;
  Time configuration = 20 * US;
  Time reboot_quiet = 60 * US;

 private:
  void take(const Bytes& payload, Time now, RegisterClient& client);

  int socket_ = -1;
  int port_ = 0;
  bool have_peer_ = false;
  unsigned char peer_[16] = {};
  Time next_poll_ = 0;
  Time last_activity_ = 0;
  Time end_ = NEVER;
  bool ready_ = false;
  long requests_ = 0;
  long answers_ = 0;
  long dropped_ = 0;

  // the answer dropped inside a page program
  int drop_page_ = -1;
  int drop_request_ = -1;
  int pages_ = 0;
  int page_requests_ = 0;
  std::map<uint32_t, bool> drop_tags_;

  // reboot: reset_n low for the configuration, and nothing passes until the image answers
  bool reboot_level_ = true;
  Time reboot_fall_ = -1;
  Time quiet_until_ = -1;
  Time reset_edges_[2] = {NEVER, NEVER};
};

}  // namespace tb
