// UDP bridge of the RGMII host model
#include <arpa/inet.h>
#include <netinet/in.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/socket.h>
#include <unistd.h>

#define DATAGRAM_BYTES 2048

// Verilator compiles this file as C++, and the DPI names must stay unmangled.
#ifdef __cplusplus
extern "C" {
#endif

static int data_socket = -1;
static int control_socket = -1;
static unsigned char received[DATAGRAM_BYTES];
static int received_length = 0;
static unsigned char outgoing[DATAGRAM_BYTES];
static struct sockaddr_in control_peer;
static int control_peer_known = 0;

static struct sockaddr_in loopback(int port)
{
    struct sockaddr_in address;
    memset(&address, 0, sizeof address);
    address.sin_family = AF_INET;
    address.sin_addr.s_addr = htonl(INADDR_LOOPBACK);
    address.sin_port = htons((unsigned short)port);
    return address;
}

// Bind a datagram socket to 127.0.0.1, on any free port when port is 0.
static int bind_loopback(int port, int *bound)
{
    struct sockaddr_in address = loopback(port);
    socklen_t length = sizeof address;
    int handle = socket(AF_INET, SOCK_DGRAM, 0);
    if (handle < 0)
        return -1;
    if (bind(handle, (struct sockaddr *)&address, sizeof address) < 0
        || getsockname(handle, (struct sockaddr *)&address, &length) < 0) {
        close(handle);
        return -1;
    }
    *bound = ntohs(address.sin_port);
    return handle;
}

// The control port is the next one up, or any free port if the data port
// was left to the system.
int bridge_open(int port, int *data_port, int *control_port)
{
    data_socket = bind_loopback(port, data_port);
    if (data_socket < 0) {
        perror("udp_bridge: data port");
        return -1;
    }
    control_socket = bind_loopback(port ? port + 1 : 0, control_port);
    if (control_socket < 0) {
        perror("udp_bridge: control port");
        close(data_socket);
        data_socket = -1;
        return -1;
    }
    return 0;
}

void bridge_close(void)
{
    if (data_socket >= 0)
        close(data_socket);
    if (control_socket >= 0)
        close(control_socket);
    data_socket = control_socket = -1;
}

// take one waiting datagram from the program, or return -1 at once
int bridge_receive(int *source_port)
{
    struct sockaddr_in peer;
    socklen_t length = sizeof peer;
    ssize_t size;
    if (data_socket < 0)
        return -1;
    size = recvfrom(data_socket, received, sizeof received, MSG_DONTWAIT, (struct sockaddr *)&peer, &length);
    if (size < 0)
        return -1;
    *source_port = ntohs(peer.sin_port);
    received_length = (int)size;
    return received_length;
}

int bridge_byte(int index)
{
    return index >= 0 && index < received_length ? received[index] : 0;
}

void bridge_put(int index, int value)
{
    if (index >= 0 && index < DATAGRAM_BYTES)
        outgoing[index] = (unsigned char)value;
}

int bridge_send(int port, int length)
{
    struct sockaddr_in peer = loopback(port);
    if (data_socket < 0 || length < 0 || length > DATAGRAM_BYTES)
        return -1;
    return sendto(data_socket, outgoing, (size_t)length, 0, (struct sockaddr *)&peer, sizeof peer) == length ? 0 : -1;
}

// Poll the control port: "rows N" gives N, "end" -2, nothing -1, and
// anything else -3.
int bridge_control(void)
{
    char text[64];
    socklen_t length = sizeof control_peer;
    ssize_t size;
    long rows;
    char *end;
    if (control_socket < 0)
        return -1;
    size = recvfrom(control_socket, text, sizeof text - 1, MSG_DONTWAIT, (struct sockaddr *)&control_peer, &length);
    if (size < 0)
        return -1;
    control_peer_known = 1;
    text[size] = 0;
    if (strncmp(text, "end", 3) == 0)
        return -2;
    if (strncmp(text, "rows ", 5) == 0) {
        rows = strtol(text + 5, &end, 10);
        if (end != text + 5 && rows >= 0 && rows < 0x7FFFFFFF)
            return (int)rows;
    }
    return -3;
}

void bridge_control_answer(int rows)
{
    char text[32];
    int length = snprintf(text, sizeof text, "at %d\n", rows);
    if (control_socket >= 0 && control_peer_known)
        sendto(control_socket, text, (size_t)length, 0, (struct sockaddr *)&control_peer, sizeof control_peer);
}

#ifdef __cplusplus
}
#endif
