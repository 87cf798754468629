// Register requests from a host client over UDP
#include "udp_bridge.h"

#include <arpa/inet.h>
#include <netinet/in.h>
#include <sys/select.h>
#include <sys/socket.h>
#include <unistd.h>

#include <cerrno>
#include <cstdio>
#include <cstring>

namespace tb {

namespace {

constexpr uint32_t FLASH_DATA = 0x000040;
constexpr uint32_t WRITE_ENABLE = 0x006;
constexpr uint32_t PAGE_PROGRAM_KEEP = 0x102;
constexpr int WALL_WAIT_US = 100000;

}  // namespace

UdpBridge::~UdpBridge() {
  if (socket_ >= 0) close(socket_);
}

bool UdpBridge::open(std::string* error) {
  socket_ = socket(AF_INET, SOCK_DGRAM, 0);
  if (socket_ < 0) {
    *error = std::string("socket: ") + strerror(errno);
    return false;
  }
  sockaddr_in address = {};
  address.sin_family = AF_INET;
  address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
  address.sin_port = 0;
  socklen_t length = sizeof address;
  if (bind(socket_, reinterpret_cast<sockaddr*>(&address), sizeof address) < 0 ||
      getsockname(socket_, reinterpret_cast<sockaddr*>(&address), &length) < 0) {
    *error = std::string("bind: ") + strerror(errno);
    close(socket_);
    socket_ = -1;
    return false;
  }
  port_ = ntohs(address.sin_port);
  printf("bridge: listening on 127.0.0.1:%d, requests taken from %.3f us on\n", port_, double(start) / US);
  fflush(stdout);
  return true;
}

void UdpBridge::poll(Time now, RegisterClient& client) {
  next_poll_ = now + 1 * US;
  if (socket_ < 0 || now < start || end_ < NEVER) return;
  if (!ready_) {
    ready_ = true;
    printf("bridge: ready at %.3f us\n", double(now) / US);
    fflush(stdout);
  }

  // Wait in wall time only while nothing runs in the simulation, so that the client's time-outs
  // cover the simulation's own speed and an idle client does not run the clock on.
  bool idle = client.idle() && now - last_activity_ > linger && reset_next() == NEVER && now >= quiet_until_;
  fd_set readable;
  FD_ZERO(&readable);
  FD_SET(socket_, &readable);
  timeval wait = {0, idle ? WALL_WAIT_US : 0};
  if (select(socket_ + 1, &readable, nullptr, nullptr, &wait) <= 0) return;

  while (true) {
    unsigned char buffer[2048];
    sockaddr_in from = {};
    socklen_t length = sizeof from;
    ssize_t size = recvfrom(socket_, buffer, sizeof buffer, MSG_DONTWAIT, reinterpret_cast<sockaddr*>(&from), &length);
    if (size < 0) return;
    if (size == 3 && !memcmp(buffer, "END", 3)) {
      end_ = now + after_end;
      printf("bridge: session ended at %.3f us after %ld requests taken and %ld answers, %ld datagrams dropped; "
             "the simulation runs to %.3f us\n", double(now) / US, requests_, answers_, dropped_, double(end_) / US);
      fflush(stdout);
      return;
    }
    memcpy(peer_, &from, sizeof peer_);
    have_peer_ = true;
    last_activity_ = now;
    if (reboot_fall_ >= 0 && (now < quiet_until_ || reset_next() < NEVER || quiet_until_ < 0)) {
      ++dropped_;
      printf("bridge: request dropped at %.3f us while the image reloads\n", double(now) / US);
      continue;
    }
    take(Bytes(buffer, buffer + size), now, client);
  }
}

void UdpBridge::take(const Bytes& payload, Time now, RegisterClient& client) {
  ++requests_;
  Transaction transaction;
  transaction.earliest = now;
  transaction.purpose = 0;
  transaction.label = "client request " + std::to_string(requests_);
  transaction.frame = udp_frame(APPLIANCE_MAC, CLIENT_MAC, CLIENT_IP, APPLIANCE_IP, CLIENT_PORT, REGISTER_PORT, payload);
  size_t count = payload.size() >= 8 ? payload[3] : 0;
  bool request = payload.size() == 8 + 8 * count && count > 0 && get(payload, 0, 2) == 0x4F52 && payload[2] == 1;
  if (!request) {
    // anything else goes to the port as it came, and no answer is awaited
    transaction.tag = 0xFFFFFFFF;
    transaction.expect_answer = false;
    client.submit(transaction);
    return;
  }
  transaction.tag = uint32_t(get(payload, 4, 4));
  bool flash = false;
  for (size_t i = 0; i < count; ++i) {
    RegOp op;
    op.op = payload[8 + 8 * i];
    op.address = uint32_t(get(payload, 9 + 8 * i, 3));
    op.data = uint32_t(get(payload, 12 + 8 * i, 4));
    transaction.ops.push_back(op);
    if (op.op == 2 && op.address == FLASH_DATA) flash = true;
  }

  // Count the requests of each page program, to drop one answer inside the chosen page. A page
  // program starts a request with write enable and 0x02, which page data cannot do.
  auto flash_byte = [&](size_t i, uint32_t data) {
    return i < count && transaction.ops[i].op == 2 && transaction.ops[i].address == FLASH_DATA &&
           transaction.ops[i].data == data;
  };
  bool page_start = flash_byte(0, WRITE_ENABLE) && flash_byte(1, PAGE_PROGRAM_KEEP);
  if (page_start) {
    ++pages_;
    page_requests_ = 1;
  } else if (flash && pages_ > 0) {
    ++page_requests_;
  }
  if (pages_ == drop_page_ && page_requests_ == drop_request_ && page_start == (drop_request_ == 1)) {
    drop_tags_[transaction.tag] = true;
    drop_page_ = -1;
  }
  client.submit(transaction);
}

void UdpBridge::response(const Bytes& payload, Time now) {
  if (socket_ < 0) return;
  ++answers_;
  last_activity_ = now;
  uint32_t tag = payload.size() >= 8 ? uint32_t(get(payload, 4, 4)) : 0;
  auto drop = drop_tags_.find(tag);
  if (drop != drop_tags_.end() && drop->second) {
    drop->second = false;
    ++dropped_;
    printf("bridge: answer to tag 0x%08X dropped at %.3f us, request %d of page program %d\n", tag, double(now) / US,
           drop_request_ < 0 ? page_requests_ : drop_request_, pages_);
    fflush(stdout);
    return;
  }
  if (reboot_fall_ >= 0 && now >= reboot_fall_ && (quiet_until_ < 0 || now < quiet_until_)) {
    ++dropped_;
    printf("bridge: answer dropped at %.3f us, the image reloads\n", double(now) / US);
    fflush(stdout);
    return;
  }
  if (!have_peer_) return;
  sendto(socket_, payload.data(), payload.size(), 0, reinterpret_cast<const sockaddr*>(peer_), sizeof(sockaddr_in));
}

// PROGRAMN reloads the image, which the testbench cannot do. It is modelled by holding reset_n low
// after the pulse, so every register reads its reset value again, and by passing nothing to or from
// the client from the pulse until the image would answer.
void UdpBridge::observe_reboot(Time now, bool reboot_n) {
  if (reboot_n == reboot_level_ || now < start) return;
  reboot_level_ = reboot_n;
  if (!reboot_n) {
    reboot_fall_ = now;
    quiet_until_ = -1;
    printf("bridge: reboot_n fell at %.3f us, nothing passes until the image answers\n", double(now) / US);
  } else if (reboot_fall_ >= 0) {
    // The answer to REBOOT leaves about 2 us after the pulse, and the testbench's own record of it
    // must see it before the reset.
    reset_edges_[0] = now + 6 * US;
    reset_edges_[1] = now + 6 * US + configuration;
    printf("bridge: reboot_n rose at %.3f us, reset_n held low from %.3f to %.3f us for the reload\n", double(now) / US,
           double(reset_edges_[0]) / US, double(reset_edges_[1]) / US);
  }
  fflush(stdout);
}

bool UdpBridge::postpone(Time end) {
  if (end_ == NEVER || end <= end_) return false;
  printf("bridge: the simulation runs on to %.3f us, 50 us after the start of the last frame\n", double(end) / US);
  fflush(stdout);
  end_ = end;
  return true;
}

bool UdpBridge::reset_fire(Time now) {
  if (reset_edges_[0] <= now) {
    reset_edges_[0] = NEVER;
    return false;
  }
  reset_edges_[1] = NEVER;
  quiet_until_ = now + reboot_quiet;
  last_activity_ = now;
  printf("bridge: reset_n released at %.3f us, requests pass again from %.3f us\n", double(now) / US,
         double(quiet_until_) / US);
  fflush(stdout);
  return true;
}

}  // namespace tb
